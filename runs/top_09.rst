top_09: routed top with balanced clock groups, its first ECO and sign-off
=========================================================================

``make top-gds`` at commit 18df521 rebuilt the top from placement on the
partition views of part_06, with the clock-gate group balancing, the adc
tap in the north strip and buffered scan ports. ``make top-eco`` then ran
the first pin-buffer ECO on it (139 macro pins over 0.45 ns, with
``repair_design``) in the flow variant ``eco``. The picture is the routed
top without its fill cells.

.. image:: top_09.png
   :width: 90%

Layout
------

Global routing ended without overflow, the router with no violation and
no antenna violation, and the flow's IR analysis gave 2.69 mV on VDD and
2.55 mV on VSS. Own checks on the routed top (``make checks``, flat sta
with both levels' SPEF):

=====================================  ===================  ===========
check                                  figure               target
=====================================  ===================  ===========
core_clk insertion, slow               3.388 to 3.992 ns    at most 5.1
core_clk skew                          0.604 ns             at most 0.7
adc_clk insertion and skew             1.628 to 1.865 ns,   5.1, 0.7
                                       0.237 ns
link_clk, hclk skew                    0.181, 0.132 ns      0.7
trunk arrivals at the partition pins   2.044, 2.195,        within
                                       2.414, 2.217 ns      150 ps
gated core_clk flops                   99.5%                90%
partition budget, all four             1.345 to 1.579 ns,   2.2, 0.35
                                       skew 0.232 ns
channels, strips, utilization          pass                 floorplan
TopMetal2 spacing                      pass                 5 um rule
=====================================  ===================  ===========

The trunk branches had been balanced before routing within 79 ps with
Metal5's resistance and capacitance, and the routed branches came out
370 ps apart.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/iquique_cmp.toml`` on the eco variant, stopped after
the checks below, since they called for another build:

===========  ===================================================  =======================================
check        tool's line                                          fix
===========  ===================================================  =======================================
parasitics   16 of 7990 loaded nets have no or partial            port buffers are named without
             parasitics: net6518, request_wdata\[20\],            brackets, which the parasitics could
             scan_in[16] ...                                      not be matched to
power, ir    the parasitics do not fit the layout (instance       as above
             scan_port_buffer_scan_out\[17\]:A not found)
slack        setup -0.641 ns, u_partition3/cfg_rvalid to          repair_design -max_wire_length 500
             u_bridge.response_data[7]: a buf_1 driving 227 fF    after placement and in the ECO,
             at 1.17 ns of slew on a 5 mm net                     then setup repair in the ECO
slack        hold, shift: -2.49 ns, link_rst_n to                 shift.sdc gets the reset-pin
             u_link_core_sync.first_stage                         exceptions of func.sdc
electrical   framer gate GCLK 319.5 fF (at most 300); SRAM        a buffer after each other regional
             A_BIST_REN 0.3927 ns at fast (at most 0.38)          gate; pin buffers from 0.35 ns
antenna      36 nets break an antenna rule, lane_ready[4] on      antenna repair after the ECO's
             Metal3 at eco_pin_buffer_93/A (ratio 546.45)         routing
clocks       clock slew 335.23 ps at typical (at most 150) on     the tree builder gets the platform's
             leaves of the top's sparse sinks                     clock wire back; it sized leaves by
                                                                  Metal5's
exceptions   8 of 47 exceptions match no path: the partition      removed; the partition's own run
             reset crossings in func.sdc and shift.sdc            judges those crossings
===========  ===================================================  =======================================

structure, equiv, crossings, placement, grid, corners, constrained, sdc,
bench, macros, gatesim, coverage and routing passed. A trunk-balance step
(``flow/iquique_cmp/eco_trunk.tcl``) now starts the top's ECO: on this
layout's extraction it padded three branches with five cells and brought
the core_clk pins within 19 ps and the adc_clk pins within 45 ps.
