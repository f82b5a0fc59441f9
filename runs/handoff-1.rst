handoff-1: the hand-off target on the first routed top
======================================================

``make handoff`` was run once to try the target, on the only top with a GDS
in this session, ``top-route-1`` (``TOP_ECO_VARIANT=base``), and the ECO
slice, into a scratch folder. It wrote the top's abstract and its Liberty of
each corner in three sessions, the SDC of each mode at each level with the
budgets resolved, the bump map and the slice's pin map, and the manifest::

  Manifest: 24 files in .../handoff_test/MANIFEST.txt
  ganymede_atu/ganymede_atu_slow.lib  1872513  2c317e94...
  atu_slice/atu_slice_pins.csv  38726  6a90f425...

The same target had stopped before on ``top-route-2``, which has no GDS
(``cp: cannot stat .../r2/6_final.gds``), as it should. These views are not a
hand-off: ``top-route-1`` is not the final top, and the top is not signed off.
The SPEF of each corner is the same extraction, since the kit has one set of
extraction rules.
