top_07: first routed top
========================

``make top-gds`` at commit fa90e63 took the top from synthesis to GDS on
the views of part_05, with the planned trunks of
``flow/iquique_cmp/clock_trunk.tcl`` and the first
``clock_balance.tcl``, which delayed the tap of the top's own sinks until
their mean arrival matched the partitions' registers. Routing was clean
(0 overflow, 0 DRC, 0 antenna violations), and the run took 30 minutes on
8 threads. Nothing of it was kept: the faults below were mended and the top
was built again (top_09). A run started in between (top_08) was stopped at
detailed routing, since its clock tree came from the scripts before the
group balancing.

Supply
------

The flow's IR analysis found a VSS node at 1.13 V::

  Net              : VSS
  Worstcase IR drop: 1.13e+00 V
  Percentage drop  : 93.89 %

The node voltages (``analyze_power_grid -voltage_file``) put all 1,306
nodes over 50 mV on the top rail of the north strip's last row, at
y = 1375.92 um, which is the notch's edge. The TopMetal1 columns end there,
so that rail had no via and was fed through one cell far away. The row is
now cut to the column like the rows in the notch
(``flow/iquique_cmp/rows.tcl``). In top_09 the drop is 2.55 mV.

Clock
-----

The top's core_clk sinks spread from 0.90 to 5.19 ns at the slow corner
(flat sta on the extracted layout), against a target of about 3.3 ns:

====================================  =======  ==================
group (first clock gate on the way)   sinks    arrival (ns)
====================================  =======  ==================
none                                  73       2.25 to 2.56
local gates on the tap's tree         156      1.82 to 2.12
framer gate                           41       4.38 to 4.67
local gates behind the framer gate    372      4.56 to 5.19
====================================  =======  ==================

Delaying the tap as a whole could not mend this, since the framer subtree
has two gate levels and three tree levels more. The framer's regional
gate now stays on the core_clk root with a delay of its own, and
``clock_balance.tcl`` pads every gate's group up to the latest group below
its balance point before it delays the point itself.

The top's six adc_clk sinks in the north strip hung on a tap beside the
port in the south strip, so the tree crossed a partition, where no buffer
can go (clock slew 296 ps at typical against 150 ps). Their tap is now in
the north strip, at the top of the channel next to the port.

Sign-off checks run on this layout
----------------------------------

``signoff run --only structure,crossings,electrical,placement,grid,clocks``
on a copy of the layout:

===========  ======================================================  ======================================
check        tool's line                                             fix
===========  ======================================================  ======================================
structure    3 unread inputs not listed: HTRANS[0], HWDATA[30],      listed under [[allow]]
             HWDATA[31]
crossings    116 crossings with no [[crossing]] entry                entries in
                                                                     ``signoff/iquique_cmp.common.toml``
electrical   port_buffers: 5 ports meet logic with no buffer:        the top's scan stitching gives every
             scan_in[16..19], scan_out[19]                           scan port a buffer
electrical   A_BIST_ADDR[7] 0.871 ns (at most 0.5952); hold6973/X    ECO stage on the routed top
             367.2 fF (at most 300); capture_bank Q fanout 9         (``make top-eco``)
clocks       port_skew core_clk 1.364 ns (at most 0.5) at            group balancing above
             u_framer.write_data[19]; slew 295.78 ps (at most 150)
===========  ======================================================  ======================================

placement and grid passed.
