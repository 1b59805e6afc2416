Kit's extra DRC rules on release 1.1
====================================

This run is ``make drc-extra`` on the GDS of the hold ECO's layout, in the working build of run 111 at
commit ``fd9068f``. Its DEF has the checksum of the release build of run 113 (``35e66dac...``), and its
GDS differs from that build's only in the time stamps of the merge. The target runs the sign-off's
``drc`` check alone with the decks variant ``extra`` of the sign-off configuration
(``signoff/decks_extra.toml``, ``extra_rules = true``), from committed files only. It took 64 minutes,
of which the kit's extra rule deck ran 60 minutes on one core::

   signoff 1.6d: batiste_fmt (block, ihp-sg13g2); logs in build/drc_extra
   PASS  drc          3 of 3 items passed, 3827 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL batiste_fmt (not signed off): 1 passed; ...

The check's folder holds the markers of each deck it ran: the front end, the back end, the wells and the
extra rules (``sg13g2_maximal.drc``). The extra rules' report lists its 272 rule categories and no
marker.

Not run
-------

- The density rules, because the block carries no metal fill. Fill and density belong to the chip, as
  the integration notes say in section Metal fill and density.
- The SRAMs are the kit's black boxes and were not checked inside.
