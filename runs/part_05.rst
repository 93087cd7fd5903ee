part_05: partition rebuilt on a connected grid
==============================================

The partition was rebuilt from the floorplan by ``make partition-gds
partition-views`` at commit e71eff1, with the hold margin of 0.1 ns and the
30% slew and capacitance margins at global route that part_04 called for.
The picture is the routed database before fill.

.. image:: part_05.png
   :width: 45%

Power grid
----------

In part_04 the grid check failed on every rail above the burst buffer and
west of its east edge, from the floorplan on. The same fault shows on the
placed database of that run::

  [WARNING PSM-0038] Unconnected shape on net VDD at (8.160um, 256.820um) - (276.455um, 257.260um), layer: Metal1.
  [ERROR PSM-0069] Check connectivity failed on VDD.

Every rail had its via stacks to TopMetal1. Rebuilding the grid on the
placed database with one macro grid left out at a time showed the cause:
the lane SRAMs' macro grid, which put TopMetal1 stripes of its own over
each turned SRAM and cut the cell grid's TopMetal1 columns there. With that
grid on the east SRAM alone the rails passed, and with it on the west SRAM
alone they failed. The lane SRAMs now join the cell grid's own columns by a
macro grid with a Metal4 to TopMetal1 connection only
(``flow/cmp_partition/pdn.tcl``), and ``check_power_grid`` reports every
shape of both nets connected on the same placement::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The flow's final stage, which stopped in its IR analysis in part_04, now
runs through it: 2.55 mV worst drop on VDD and 3.17 mV on VSS at the slow
corner, fed over all the supply pins.

Clock tree and routing
----------------------

Figures from ``make partition-report`` on the final database of part_06
(the same layout with two buffers more), with the flow's extracted
parasitics and the 5% late derate:

======================  ==================  =========  =========  ==========
clock, corner           insertion (ns)      mean (ns)  skew (ns)  limit (ns)
======================  ==================  =========  =========  ==========
core_clk, slow          1.483 to 1.716      1.615      0.233      2.2, 0.35
adc_clk, slow           0.939 to 1.040      0.980      0.102      1.8, 0.35
core_clk, fast          0.645 to 0.751      0.702      0.106
adc_clk, fast           0.408 to 0.449      0.428      0.041
======================  ==================  =========  =========  ==========

Hold repair after the tree put in 280 delay cells, and global route 24
more. Global routing ended without overflow (1,578 mm of wire), antenna
repair cleared 52 violations, and the router went from 10,336 violations
to none in five passes. 52,672 fill cells went in, without decap.

======================  ============  ============
item                    part_04       part_05
======================  ============  ============
setup WNS, slow, flow   +0.762 ns     +0.765 ns
hold WNS, fast, flow    +0.006 ns     +0.066 ns
delay cells             127           304
utilization, routed     57.7%         57.9%
======================  ============  ============

Sign-off
--------

``signoff run signoff/cmp_partition.toml`` on this layout took 32 minutes
(27 of them in DRC, extra rules included) and ended in FAIL with 24 checks
passed. grid, ir, slack, drc, lvs, equiv, rtl, power and mutants passed.
The failures and what was done:

==========  ===============================================  ==================================
check       tool's line                                      fix
==========  ===============================================  ==================================
structure   6 unread inputs not listed: cfg_wdata[10] ...    listed under [[allow]]: no
                                                             partition register is wider than
                                                             10 bits
crossings   75 crossings with no [[crossing]] entry          entries for the Gray pointers,
                                                             the reset synchronizers and the
                                                             lost-count handshake
electrical  1 pins over; worst ...A_DIN[11] 0.6671 ns        ECO, run part_06
            (at most 0.5952)
gatesim     Assertion failed in ...u_rate_check: level       the rate check waits for the
            register not below 1 one edge after a falling    reset pin too (commit bde26a3)
            crossing (every run started at all ones)
record      runs/signoff.csv has no row for cmp_partition    next run with --record
==========  ===============================================  ==================================

The slew miss sits on a net from a hold delay cell
(``sg13g2_dlygate4sd3_1``) 180 um from the SRAM pin, 70 fF of load for a
weak driver. The 30% margin at global route did not cover the detailed
route's detour.
