Release run release-1.2
=======================

``signoff run signoff/dedx_trigger.toml --release`` ran on the build of run signoff-8 in its
checkout, moved to commit 8faa918, which adds only documents, the layout picture and the
figures that signoff-8 recorded to the commit that signoff-8 built (0e46676). It took 23
minutes on eight threads.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

With the release bars every check of the sign-off command passed, and its figures lie within
2% of those that signoff-8 recorded. The project's own clock-tree check, run by ``make
signoff`` in signoff-8, misses the ``clk_hit`` insertion limit (3.605 ns at ss against
3.479 ns), and that miss stands in ``signoff/pending``. Release 1.2 is therefore delivered
from this layout without being signed off. Its views are in ``views/``.
