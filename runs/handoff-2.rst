Hand-off views of make-signoff-3
================================

``make handoff HANDOFF_RUN=make-signoff-3`` ran on the clean clone of 88bf762
right after ``make signoff`` had built both levels there (``make-signoff-3``,
*make signoff from a clean checkout*). It started at 19:48 UTC, beside the
top's sign-off run, and wrote the 24 files and the manifest in about 5
minutes: the top's abstract and its Liberty of each corner in three
sessions, the slice's views as ``slice-views-final`` wrote them, the SDC of
each mode at each level with the budgets resolved, the bump map and the
slice's pin map. The manifest's header names the commit with no local
changes and the run. Its listing, as written (``build/handoff/MANIFEST.txt``)::

  # Hand-off views of GANYMEDE-ATU, written by flow/lib/manifest.tcl (make handoff)
  # commit 88bf76292435dffe296c77a3c0770648e8621858
  # run make-signoff-3
  # file  bytes  sha256
  atu_slice/atu_slice.gds  41692308  46f6349d5a2baf722aaf2b952fca75a85ec8db33e3e353a2689f6d5257b75679
  atu_slice/atu_slice.lef  140197  61c991df8ab5c9fe28f1de19900e0a79a970633aa231c577ef0e385bde111e77
  atu_slice/atu_slice.v  3361916  4f2db1383f5abbd2cd09d1b503a3469d705d490f28c6c8d24a22f3bff1c2ebd5
  atu_slice/atu_slice_fast.lib  601294  cb3dfae61caf2a2062ea3aabb5c5d9c19c2c6fa7d9d99e63e9ab1303437dadb3
  atu_slice/atu_slice_fast.spef  49473990  544b1c808e78f85156e4fe233b582d2d02811e83c1c8394b7a0a831338024641
  atu_slice/atu_slice_func.sdc  430123  9404dfcdfc56067b5a1e11710c54c05e716ea6cdee40373186a901aa710ac86c
  atu_slice/atu_slice_pins.csv  38726  6a90f42540a0a96eb590fbf6cdb06e172eb52366744bcf728c5141e525483134
  atu_slice/atu_slice_shift.sdc  405878  e86c0dbfdb3f90c480ad41a00ae95b3c91bf11f93531e5d22ca4288f578fa703
  atu_slice/atu_slice_slow.lib  602172  7c39f2aad5bc9c604eb05fdc1bd2ee342e9e84a886651dde4a7e9e1848c19204
  atu_slice/atu_slice_slow.spef  49473990  544b1c808e78f85156e4fe233b582d2d02811e83c1c8394b7a0a831338024641
  atu_slice/atu_slice_typ.lib  601694  831559cab1800f75cc6880df00b8eeeb8eb4bdbb01369b84e8cbd45a23de0ac5
  atu_slice/atu_slice_typ.spef  49473990  544b1c808e78f85156e4fe233b582d2d02811e83c1c8394b7a0a831338024641
  ganymede_atu/ganymede_atu.gds  134005510  a9f65e534182f938f0fefc0c83af4b1e79f9974dc5a8c178eb9fd8b3c95b13c7
  ganymede_atu/ganymede_atu.lef  390068  e708c01e3cd7291bd1f88cfcee558b72257471d4057eb9e575685e6755676cc1
  ganymede_atu/ganymede_atu.v  6473687  0e4205776024133788a5443a3491eb6bd9c4d73266bf224183f5ba1b0d5f6a9f
  ganymede_atu/ganymede_atu_bumps.toml  47967  a10d8563507a54f88272531448225a2de942eaf6bf79d1a4ea116f18a4678328
  ganymede_atu/ganymede_atu_fast.lib  1902402  828d487ffe19a2bbd0c7bb00c5a587466cb7114394f14da286a852d00c8ad09a
  ganymede_atu/ganymede_atu_fast.spef  96380161  898e0a3f8ac9c653973d58fe27c9ca9b96b60d614ffa3fd486d364c81f9f6ee5
  ganymede_atu/ganymede_atu_func.sdc  1178676  b5a49dc36e4f0753924be27831d875d098f6162c5f3905a94946a546cc6032a6
  ganymede_atu/ganymede_atu_shift.sdc  1669048  1266c7181990bc36984b2510fd0e081afdafa0b9a9b68b113ba39593d4bd1a51
  ganymede_atu/ganymede_atu_slow.lib  1910084  bb2a1f9c054f4cd76af46eb667bf3990117cd5a5b42ce95855f8f6bd15d63977
  ganymede_atu/ganymede_atu_slow.spef  96380161  898e0a3f8ac9c653973d58fe27c9ca9b96b60d614ffa3fd486d364c81f9f6ee5
  ganymede_atu/ganymede_atu_typ.lib  1904096  4acef1b74e655ee94766cb914d4b263cdc0831ada0adc4f1b54400ffef67384a
  ganymede_atu/ganymede_atu_typ.spef  96380161  898e0a3f8ac9c653973d58fe27c9ca9b96b60d614ffa3fd486d364c81f9f6ee5

The three SPEF files of a level are one extraction, since the kit has one set
of extraction rules. The GDS files are not byte-for-byte repeatable between
runs (the slice's GDS of ``make-signoff-2`` had another checksum while its
database matched), so a GDS is matched to its run by this manifest and not
by a rebuild. The views were not read back into another tool here beyond
what sign-off checks on the same databases.
