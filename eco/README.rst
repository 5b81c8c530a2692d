Change order patches
====================

The change order revision of the top (``flow/eco_top.tcl``) keeps the RTL and
the testbench of the base revision, because neither of its two changes, the
host input budget and the position of the media write pins, changes the
function. This folder therefore holds no patch, and the revision's netlist is
proved equivalent to the unchanged RTL (``make equiv-top-eco``).

A change of RTL or testbench for the revision would go here as a ``.patch``
for ``patch -p1``, to be applied to a copy of the sources. The revision's
build has no step for that yet, so ``flow/eco_top.mk`` stops with an error
while any patch stands here.
