Change order patches
====================

The change order revision of the top (``flow/eco_top.tcl``) keeps the RTL and
the testbench of the base revision, because neither of its two changes, the
host input budget and the position of the media write pins, changes the
function. Its netlist is proved equivalent to the unchanged RTL
(``make equiv-top-eco``).

The error mask revisions (``wab_top_error_mask`` and
``wab_top_eco_error_mask``) add the ``ERROR_MASK`` config register of the
interface specification. ``error_mask.patch`` holds that change for
``patch -p1``. It touches the package and ``wab_top_config.sv``, the
testbench and the reference model with its unit test. The signed-off files
in ``rtl/``, ``tb/`` and ``model/`` stay as they are.

``make error-mask-sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``sim/``
to ``build/error_mask/``, applies the patch there with no fuzz and runs the
model's unit tests. The copy is made again whenever the patch or a copied
file changes in content. ``designs/wab_top_error_mask.json`` names the patched
files, and two more targets use them:

- ``make error-mask-bench`` runs the design, bench, coverage and mutants
  checks of sign-off on the patched design, into
  ``build/error_mask/signoff``. These checks need no layout, so the
  configuration is the base top's with the design file swapped.
  ``ERROR_MASK_CONFIG`` can name another, such as a revision's own.
- ``make error-mask-mutants`` runs the bench's list on each mutant of the mask
  logic in ``tests/mask/`` and fails unless every mutant fails a run.
