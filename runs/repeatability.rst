Repeatable layouts
==================

A clean build of the sequencer at ``f25fd1b`` ended at +18.7 ps of setup
where the layout in the working build folder had read +4.3 ps, and the top
at +19.6 ps against +11.4 ps. We looked for the usual causes of a flow that
does not repeat (an unpinned thread count, inputs picked by date or by
directory order, Python hash order, a random seed) and then built the
design twice from scratch to see which stage first differs.

Cause
-----

None of the stages differs between two clean builds. The difference came
from the working build folder, which held the sequencer's layout of
``9d27894``. Later commits gave the partitions' inputs a minimum delay of
3% of the period (``constraints/partition_ports.sdc``) and changed the
sequencer's media constraints and the partitions' grid, so the signed-off
sequencer, and the top built on it, came from older scripts than the
commit that reported them. The stage stamps would have rebuilt it at the
next ``make``, but the sign-off run was started on the folder as it stood.

What we checked in the flow:

- every layout stage gets ``NUM_THREADS`` from make (4), and every repair
  and the router run at that count (``set_thread_count``);
- stage inputs are hashed by content (``scripts/stamp.py``), with file
  lists sorted, and no script lists a directory;
- the Python scripts that write layout data (floorplan, pins, DEF edits)
  iterate over sorted names, never over sets;
- no stage sets or reads a random seed; the placer and the router are
  deterministic at a fixed thread count.

Test
----

Two clones of ``c34bbe1`` were built side by side from empty build folders
with ``make rebuild-levels NUM_THREADS=4`` (synthesis to the top's GDS).

=========  ==========================================================  ==========
Level      Files compared                                              Result
=========  ==========================================================  ==========
wab_bank   ``synth.v``, floorplan, placed, cts, route, eco, final DEF  identical
wab_seq    ``synth.v``, floorplan, placed, cts, route, eco, final DEF  identical
wab_top    ``synth.v``, floorplan, placed, cts, route, repair, final   identical
=========  ==========================================================  ==========

The sequencer's clean builds also equal the clean build of ``f25fd1b``
stage by stage, since no input of its stages changed between the two
commits. Sign-off's SPEF files differ only in their date line.

The clean build of ``make signoff`` at ``8cf17e9`` (build folder empty,
``make -j2``, 4 threads a stage) repeated the working build folder, which
``make`` had brought up to date stage by stage after the changes of that
day: every level's final DEF is identical, the change order revision's
too.

The rule that follows: a sign-off run and its figures count only for a
build folder that ``make`` has brought up to date at the reported commit.
``make signoff`` does that itself, since it rebuilds every level first.
