=========================
Rebuild by Input Content
=========================

A new checkout dates every file anew while the build folder is kept, so make
used to redo every stage. Each stage now depends on a stamp that holds the
SHA-256 of its inputs (scripts, settings, constraints, RTL and the kit files
it reads) and is rewritten only when that content changes. The output of a
stage depends on its stamp and on the output of the stage before it.

The demonstration ran on a copy of the repository at commit 48e89e3 plus the
stamp change, with its own build folder and 2 threads, through the floorplan
stage.

1. Touched but unchanged inputs
===============================

``touch`` on the RTL, design.json, the flow scripts and the constraints, and
then on every tracked file, left make with nothing to do. Both ``make -n
floorplan`` and ``make floorplan`` printed no stage, and the dates of the
outputs stayed as they were::

    $ touch rtl/*.sv design.json flow/*.tcl constraints/*.sdc
    $ make ... -n floorplan          (no stage lines)
    $ make ... floorplan             (no output)
    $ git ls-files -z | xargs -0 touch
    $ make ... -n floorplan          (no stage lines)
    $ make ... floorplan             (no output)
    1_synth.v 22:55:04.95   2_floorplan.odb 22:55:11.78   (unchanged before and after)

2. A changed input
==================

A comment line added to flow/floorplan.tcl redid the floorplan stage and not
synthesis, and ``make -n place`` then listed the placement stage after it::

    $ make ... -n floorplan
    stamp: floorplan inputs changed
    BUILD_DIR=... THREADS=2 openroad ... flow/floorplan.tcl 2>&1 | tee .../2_floorplan.log
    $ make ... floorplan
    1_synth.v 22:55:04.95 (unchanged)   2_floorplan.odb 22:55:39.72 (new)
    $ make ... -n place
    BUILD_DIR=... THREADS=2 openroad ... flow/place.tcl 2>&1 | tee .../3_place.log

3. Limits
=========

The first run in a build folder without stamps redoes every stage once. The
thread count, environment settings such as ``VIEWS_SOURCE`` and the recipes
of the Makefile are not in the stamps, so changing them redoes nothing. Kit
files are hashed by path, so the same kit at another ``PDK_ROOT`` redoes
everything. Stages past the floorplan were checked only with ``make -n`` in
this demonstration. The full runs in the run table rebuilt through them.
