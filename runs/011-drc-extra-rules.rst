.. ---------------------------------------------------------------------------
.. 011-drc-extra-rules.rst
.. The kit's DRC deck with its extra rules on the release GDS
.. ---------------------------------------------------------------------------

=======================================
Run 011: DRC with the Kit's Extra Rules
=======================================

A release of over 10,000 cells leaves the kit's extra DRC rules out, so
``make drc-extra`` ran them once on the GDS of the layout that runs 010 and
012 build. It ran in a clone at commit c4c60c8, whose layout scripts and
settings equal those of bae2af2 and 717ab70: its routed DEF has the same
SHA-256 (0598ae0a) as theirs, and its GDS differs from run 010's only in the
time stamps of its 250 structures (1,000 bytes). The sign-off command ran
its drc check alone with ``extra_rules = true`` and four jobs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5191 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The six extra rule decks, the well deck and the main front-end and back-end
decks drew no marker. The run took 86.5 minutes, the longest extra deck 79
minutes on one core.

Not run: density, which the sign-off DRC does not check. The TopMetal1 straps
cover 19 to 24% of a 200 um window, under the kit's 25%, which the chip's
fill must make up (integration notes, supply taps).
