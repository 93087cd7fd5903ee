Release 3.1's functional ECO, kept outside the build
=====================================================

Release 3.1 is release 3.0's routed top with a functional ECO (the
counter-clear window), spare cells and a diode at each read input port.
Release 4.0 builds the clear window from the mainline RTL in a new layout,
so these files are no longer part of ``make``, ``make ci`` or any sign-off
run. They are kept here at their paths in the tree that runs them:

- ``eco/release_3_1.patch``: the clear window as a patch on release 3.0's
  RTL and bench;
- ``mk/eco.mk``: the targets ``eco-sources``, ``top-feco``,
  ``eco-signoff``, ``eco-release``, ``eco-handoff``, ``eco-checks``,
  ``eco-doc-tables`` and ``eco-bench-released``;
- ``flow/common/eco_cones.py``: copies the changed registers' fan-in cones
  from the patched synthesis into the routed database;
- ``flow/iquique_cmp/eco_function.tcl``: the ECO's edit of release 3.0's
  final top database;
- ``signoff/iquique_cmp_eco.toml``: sign-off of the ECO'd top, with its
  ``[frozen]`` table;
- ``flow/checks/bench_released.py``: the patched bench on release 3.0's
  RTL.

They run from the root of a clone of commit ``3886d20`` (release 3.1),
which holds the first five at these paths::

  make -j4 signoff release eco-signoff eco-release eco-checks ECO_RUN=sign_06 SIGNOFF_CORES=4

``make eco-bench-released`` and ``bench_released.py`` came later and run
from a clone of commit ``ddaa5cc``, the last that holds all six. The
copies here are byte for byte those of ``ddaa5cc``. The patch,
``eco_cones.py``, ``eco_function.tcl`` and the sign-off file equal
``3886d20``'s; ``mk/eco.mk`` there is the same less the
``eco-bench-released`` targets.
