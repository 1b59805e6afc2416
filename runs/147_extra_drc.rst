Kit's extra DRC rules on release 2.0
====================================

This run is ``make drc-extra`` on the GDS of the working build of run 145, whose DEF is byte for byte that of the
release sign-off, run 148 (SHA-256 ``20c49a00...``). The target runs the sign-off's ``drc`` check alone with the
decks variant ``extra`` of the sign-off configuration, from committed files only. It took 50 minutes on 2
threads, beside other runs::

   signoff 1.6d: batiste_fmt (block, ihp-sg13g2); logs in build/drc_extra
   PASS  drc          3 of 3 items passed, 2985 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL batiste_fmt (not signed off): 1 passed; ...

The reports of the four decks list 41 rule categories for the front end, 540 for the back end, 9 for the wells
and 272 for the extra rules, and no marker in any of them, as on release 1.5 (run 140). The GDS holds every
shape and cell of the database.

Not run
-------

- The density rules, because the block carries no metal fill. Fill and density belong to the chip, as the
  integration notes say in section Metal fill and density.
- The SRAMs are the kit's black boxes and were not checked inside.
