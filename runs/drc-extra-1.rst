Runs drc-extra-1 to drc-extra-3: the kit's extra design rules
==============================================================

Sign-off leaves the kit's extra rules out of a release of over 10,000 cells, so every release up
to 1.3 listed them as not run. They were run once on the final GDS of release 1.3's base and of
the wide derivative, with ``signoff/mte_extra_rules.toml``, which turns them on, and ``signoff
run ... --only drc`` into a folder of its own:

.. code-block:: text

   signoff run signoff/mte_extra_rules.toml --only drc -D layout=FOLDER [-D design=eco/design.json] --out DIR

Each run also repeats the main rules and holds the GDS to the database. The extra decks add the
latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1), the rules of devices, seal ring and pads that a
block without them passes trivially, and the metal rules that the main deck leaves out (M1.c,
M1.d and the like); 862 rules ran in all. The density rules need the filled chip and stay with the
chip top, and sign-off notes them as not checked. The SRAMs are the kit's black boxes: their
insides are not checked, their pins and the spacing to them are.

============  ===========================================  ============  =======  =====================
run           layout                                       rules broken  markers  time
============  ===========================================  ============  =======  =====================
drc-extra-1   release 1.3 base, route-97 (final DEF        none          0        2,569 s, drc PASS
              a28854b3 of run release-6)
drc-extra-2   wide derivative, route-104 (before the       none          0        1,731 s, drc PASS
              layout of record)
drc-extra-3   wide derivative, route-109, the layout of    none          0        1,823 s, drc PASS
              record (final DEF 8babfe80 of run
              signoff-12)
============  ===========================================  ============  =======  =====================

From drc-extra-1's reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2569 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
         note: density was not checked
   deck: ran 862 KLayout rules
   extra0.log: Number of DRC errors for maximum rule set: 0
   extra1.log to extra4.log (LU.a, LU.d, LU.d1, LU.c, LU.c1): 0 error(s) each

Drc-extra-3's reports read ``ran 862 KLayout rules``, 0 shapes missing from
the GDS, 0 cells differing from the database, and 0 errors in every log and 0 items in every
marker database (``extra0.lyrdb`` to ``extra5.lyrdb``, ``front``, ``back``, ``wells``).
Drc-extra-3 ran on a copy of the final folder of ``make final VARIANT=wide`` at commit 105b9d2,
whose DEF matched the run of record's.

No rule is broken on any of the three layouts, so nothing was fixed and no marker lies anywhere. The block's own shapes break
none of the extra rules, and the integration notes leave the density rules to the chip top.
