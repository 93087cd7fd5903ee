part_06: partition pin-buffer ECO and the first sign-off pass
=============================================================

``make partition-eco`` ran ``flow/common/eco_pin_buffers.tcl`` on the final
database of part_05, in the flow variant ``eco``, and then the flow's
final report and GDS steps on it. The script reads the flow's extracted
parasitics at the slow corner, buffers every macro input pin whose slew is
over 0.45 ns, legalizes only the new cells, destroys the wires of the
touched nets and reroutes them with the rest of the layout in place::

  eco_pin_buffers: 2 macro pins over 0.45 ns
  eco_pin_buffers: g_lane\[1\].u_lane.u_coder.u_state_memory.u_macro/A_DIN[11] slew 0.603 ns, buffer eco_pin_buffer_0 on net16312
  eco_pin_buffers: g_lane\[1\].u_lane.u_coder.u_state_memory.u_macro/A_DIN[14] slew 0.461 ns, buffer eco_pin_buffer_1 on net14873
  eco_pin_buffers: g_lane[1].u_lane.u_coder.u_state_memory.u_macro/A_DIN[11] now 0.073 ns
  eco_pin_buffers: g_lane[1].u_lane.u_coder.u_state_memory.u_macro/A_DIN[14] now 0.085 ns

The bound of 0.45 ns keeps about a fifth of the SRAMs' 0.595 ns limit in
hand, since sign-off's maximum RC put A_DIN[11] 10% above the flow's own
extraction. The ECO and its final steps took about 12 minutes on 6
threads.

Sign-off
--------

``signoff run signoff/cmp_partition.toml --record`` at commit f2da0d4 (the
layout of this run, the RTL of bde26a3) ended in::

  SIGNOFF PASS cmp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote the partition's figures into ``runs/signoff.csv``. It took 27
minutes, 16 of them in DRC with the kit's extra rules.

========================  ============  ============
figure                    part_05       part_06
========================  ============  ============
setup slack, sign-off     +0.715 ns     +0.730 ns
hold slack, sign-off      n/a           +0.061 ns
worst SRAM pin slew       0.667 ns      under 0.595
electrical                FAIL          PASS
gatesim                   0 of 22       24 of 24
crossings                 FAIL          PASS
structure                 FAIL          PASS
power                     22.1 mW       22.1 mW
========================  ============  ============

Left out by the command and noted in its output: the kit's density rules
were not run (``[decks] density`` is not set), the inside of the SRAMs is
a black box for DRC and LVS, and two packer compare points of the rtl
check rest on 20,000 random cycles rather than a proof.
