checks-3: the scripts added towards release 1.1, on bad inputs
==============================================================

Each script was run on good inputs and on inputs with one fault, in build
folders of their own. The GDS was release-7's ``6_final.gds``, the same as
release-8's.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Script
     - Input
     - Result
   * - ``scripts/gds_layers.py digest``
     - the final GDS, twice
     - 44 records, 20,276,095 shapes, 113 to 116 s and 0.73 GB each; the
       two digest files are identical
   * - ``scripts/gds_layers.py compare``
     - the GDS against itself, and against a fully flattened copy
     - ``PASS 44 records, 44 same`` both times
   * -
     - one M3 shape moved by one database unit
     - ``FAIL ... 30/0 (M3 drawing) differs``; with ``--allow-metal``,
       ``PASS 44 records, 43 same, metal differs on 30/0 (M3 drawing)``
   * -
     - one flop moved by one site, with ``--allow-metal``
     - ``FAIL 44 records, 25 same``, naming the 15 base layers that differ
   * -
     - one register file moved; a box on layer 29/0, which the kit's layer
       properties do not name
     - ``FAIL ... cell fakeregfile_64x64 (placements) differs``; ``FAIL ...
       29/0 (not in the kit layer properties) has no class``
   * - ``scripts/gds_layers.py check``
     - a digest file with one digit of a hash corrupted, with a count or a
       class edited, without its header; a wrong top cell; a missing or
       unreadable GDS
     - each a ``FAIL`` line with its reason and a non-zero exit
   * - ``flow/heal_splits.py``, ``flow/wire_diff.py``
     - a missing database; a net that does not exist
     - ``FAIL: no database ...``; ``FAIL: net no_such_net has no wire``
   * - views manifest
     - release-8's views with the layer digest added (1 min 56 s) and no
       spare list, as a 1.0.1 layout has
     - ``manifest: FAIL, rbc_spares.txt missing from ...``, ``14 of 15
       items``
   * - views step, spare list
     - see spares-1
     - ``views: FAIL, no spare cells ...`` and ``views: FAIL, a register
       lies 19.9 um ...``

The digest hashes each flattened shape's polygon in database units and each
text's string and origin, so it is independent of hierarchy and shape order.
It compares shapes and not merged masks, so a writer that splits shapes
differently would read as a difference, never as a false pass. Its form
depends on the installed KLayout (0.30), and the register files, which are
empty in the GDS, are covered only by their placements.
