Release 4.0's trunk ECO, kept outside the build
================================================

``flow/iquique_cmp/eco_trunk.tcl`` here is the top's trunk ECO as release
4.0 (run sign_08) ran it, byte for byte the file of commit ``bd18a44``
(and of ``3ee5152``, whose sources the layouts are built from). It
brings the four partition pins of each clock to one arrival with pads at
the start of each partition's branch, and it holds a step for the top's
own ``core_clk`` groups that found no group on release 4.0's top. Release
4.1 replaces it with the file at the same path in the tree, so this copy
is no longer part of ``make``, ``make ci`` or any sign-off run.

It runs from the root of a clone of commit ``bd18a44``, which holds it at
this path, as part of the top's ECO stage::

  make -j4 signoff release SIGNOFF_CORES=4
