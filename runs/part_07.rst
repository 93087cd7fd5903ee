part_07: core_clk pads in the partition's ECO
=============================================

The partition's stock tree spread its ``core_clk`` sinks over 0.381 ns at
the slow corner with sign-off's maximum RC (run ``sign_02``), against the
0.35 ns share of the domain's window that each partition may take. The
latest sinks sit behind the local clock gates, whose subtrees have one
level more. The earliest are registers that hang on a level-5 net of the
``core_clk_regs`` tree beside the next level's buffer, and small leaves of
the same tree.

``flow/common/eco_clock_pads.py`` now runs in the partition's ECO after the
SRAM pin buffers. It groups the sinks that arrive more than 0.30 ns before
the latest by their net. A group whose net is driven by a buffer that
drives only sinks gets a ``sg13g2_buf_2`` in front of that buffer; any
other group is taken off its net and driven by a ``sg13g2_buf_4`` placed at
the sinks' centre. Every pad is tried in memory at the fast corner with
minimum RC in both modes and kept where its registers keep positive hold
slack, then kept at the slow corner where the paths they launch keep
0.10 ns of setup. Hold is repaired to 0.04 ns at the fast corner in both
modes, the pads are routed, and the layout is extracted again. The stage
fails if the window is over 0.33 ns or any slack is negative.

The runs below read the partition of run ``sign_02`` (its routed ECO
database) with the scripts of commit ``7847e81``, in a scratch folder, at 4
and 8 threads.

Result
------

==========================================  ==============  ==============
slow corner, maximum RC, partition alone    before          after
==========================================  ==============  ==============
``core_clk`` late arrivals (ns)             1.676 to 2.056  1.755 to 2.058
``core_clk`` window (ns)                    0.381           0.303
setup, slow, func (ns)                      0.644           0.644
hold, fast with minimum RC, func (ns)       0.043           0.043
hold, fast with minimum RC, shift (ns)      0.043           0.043
==========================================  ==============  ==============

91 groups got a pad, 80 in front of a leaf buffer and 11 split from a
level-5 net. The pad adds 0.11 ns at the slow corner and 0.04 to 0.05 ns at
the fast one. One split group (two registers of lane 0's packer) kept
0.027 ns of hold with its pad, and the hold repair added 2 cells to bring
it to 0.043 ns. The next lowest hold with a pad was 0.091 ns. The pads sit
where the early leaves are: the middle of the core and two clusters by the
lane SRAMs (``part_07_pads.png``, pads in red, SRAMs hatched).

::

  eco_clock_pads: core_clk 91 groups early by more than 0.300 ns (80 at a leaf input, 11 split from their net), 0 early sinks left
  eco_clock_pads: 91 of 91 early groups keep positive hold slack with a pad
  eco_clock_pads: 91 pads placed (80 sg13g2_buf_2, 11 sg13g2_buf_4)
  eco_repair: fast_func before min worst 0.028 ns, 0 failing endpoints
  eco_repair: fast_func after min worst 0.043 ns, 0 failing endpoints
  eco_route: 93 changed cells
  eco_clock_pads: core_clk window 0.3807 -> 0.3028 ns (limit 0.33); slow_func 0.6440 ns (0 failing), fast_func 0.0430 ns (0 failing), fast_shift 0.0430 ns (0 failing)

Failures seen
-------------

A first version kept a pad only where its registers kept 0.04 ns of hold.
It refused the group above, so two registers stayed at 1.681 ns and the
stage failed as it should::

  eco_clock_pads: FAIL core_clk window 0.3767 ns is over 0.33 ns

Hold repair after the pads replaced that rule. The committed stage was also
run with a setup margin of 10 ns, so that the apply step took back all 91
pads, and it failed on the window::

  eco_clock_pads: core_clk window 0.3807 -> 0.3834 ns (limit 0.33); slow_func 0.6240 ns (0 failing), ...
  eco_clock_pads: FAIL core_clk window 0.3834 ns is over 0.33 ns

That run also shows that routing the database again with no change moved
the window by 3 ps and setup by 20 ps. The in-memory trials read a net whose
pins were moved without its extracted parasitics, so their arrivals are
estimates. The stage judges only the extracted layout.

The figures inside the whole block come from the signing run, not from
these runs, since the partition is read there through the top's clock pin
and the top's extraction.
