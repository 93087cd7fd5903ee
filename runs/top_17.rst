top_17: antenna diodes at the top's macro pins
==============================================

Sign-off's antenna check runs the kit's KLayout deck, which counts a net
as protected at every metal once any diffusion joins it, even where that
diffusion joins only through a higher metal. The new own check ``make
antenna-strict`` (``flow/checks/antenna_strict.py``, commit ``ac5671a``)
runs a copy of the same deck, written at run time, in which a diffusion
protects a gate only at the metals where it already joins the net, and
reads each gate's cumulative ratio (Ant.b, 200 in the kit's rules; the
check's bar is 220, as the sign-off command's notes for this kit allow for
this reading, and every gate over 200 is listed).

On sign_03's layouts (commit ``7847e81``, 3 threads)::

  cmp_partition  FAIL cumulative metal ratio: 2 gates over 220, 6 between 200 and 220   (8.9 min)
  iquique_cmp    FAIL cumulative metal ratio: 12 gates over 220, 34 between 200 and 220  (17.7 min)
  both           PASS other antenna rules: 0 markers

A marker is one gate polygon, so a transistor with two fingers counts
twice. The top's run holds the partition's 8 markers as well (its GDS holds
the partition). The 38 markers of the top's own cells, read with the top's
database:

==========================================  =============  ==========================
gates                                       ratio          where the ratio comes from
==========================================  =============  ==========================
``eco_output_buffer_59`` and ``_25``        429.7, 429.4   Metal4 (423.8) of the partition's own route
(``sg13g2_buf_4`` beside ``u_partition2``                  of ``scan_out[2]``, which reaches its pin on
and ``u_partition1`` ``scan_out[2]``)                      Metal4 from above, before its driver joins
inside ``u_output_buffer.u_sram0`` and      201.2 to 248.4 Metal3 to Metal5 routes of 140 to 190 um
``u_sram1``, behind 14 input pins                          (address, data, tie and clock pins) before
                                                           their drivers join
==========================================  =============  ==========================

The pins were matched to the markers by the nearest pin along the SRAMs'
pin edge, 10 to 55 um from the gates, so the match is likely but not
proven. The partition's 8 markers are gates inside its state memories
(``g_lane[0]`` and ``g_lane[1]`` ``u_state_memory``), 205.6 to 225.0, the
same class inside the partition. Neither OpenROAD's repair nor sign-off
sees them: the SRAMs' and the partition's abstracts do not give that
connectivity.

Fix
---

``flow/common/eco_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every
input pin of each SRAM, just outside the macro's edge that holds the pin,
and, where the level holds partitions, beside every cell input that a
partition output drives. ``flow/common/eco_pin_buffers.tcl`` sources it
after its pin buffers (``ECO_DIODES_TCL``), so that the new cells are
legalized with every other cell held and their nets rerouted, with
OpenROAD's antenna repair after. Both levels' ECOs name it.

Test on the top of run top_16 (sign_03's top after one more ECO round), in
a scratch folder at 4 threads, with the scripts copied first::

  eco_diodes: 624 diodes at SRAM inputs, 264 at cells that partition outputs drive
  eco_pin_buffers: 900 new or resized cells        (legalized: max displacement 25.7 um, average 0.5 um)
  [INFO ANT-0002] Found 0 net violations.
  eco_rounds: round 1 timing: slow_func 0.161 ns (0), fast_func 0.066 ns (0), fast_shift 0.066 ns (0)

The GDS was streamed as the flow streams it (``def2stream.py`` with the
partition's sign_03 GDS) and checked again::

  antenna_strict: 8 gates over 200 at some metal, 2 over 220
  antenna_strict: FAIL cumulative metal ratio: 2 gates over 220, 6 between 200 and 220

The 38 markers of the top's own cells are gone. The 8 left are the
partition's, in its sign_03 GDS, which this test did not change (run
part_08 shows the same step on the partition).

``signoff run signoff/iquique_cmp.toml --only
antenna,slack,clocks,electrical,routing,placement,size`` on the new
database and GDS, the rest of sign_03's files unchanged::

  PASS  size, placement, antenna, routing (6 of 6), electrical (19 of 19), clocks (28 of 28)
  FAIL  slack        30 of 31 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
        iquique_cmp:slack:setup/func/slow_1p08V_125C: remove the row
  figures: setup_slack_ns=0.161 hold_slack_ns=0.066177

The one failed item is the pending list's setup row, under which nothing
fails now. The diodes on the SRAMs' clock pins pass the clock checks.

The picture ``top_17_diodes.png`` (``make top-diodes-image``) draws the
888 diodes in red over the die, the SRAMs and the partitions (hatched):
along the SRAMs' pin edges and along the partitions' north edges.

``--only drc,lvs`` on the same GDS (3 threads)::

  PASS  lvs          11 of 11 items passed, 1518 s
  PASS  drc          3 of 3 items passed, 3428 s

Not shown here: the other sign-off checks, the release run, the own checks
on this layout, and a clean ``make signoff`` with the step.
