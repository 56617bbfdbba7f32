Overflow mark cases
===================

These cases are generated. They are written by ``model/gen_cases.py`` with
``eco/overflow/model.patch`` applied, the reference model of the overflow mark, and are read by the
testbench of revisions A4, B4 and C4 in place of ``tests/cases``. Do not edit them by hand.

To regenerate them, run from the repository root::

    rm -rf build/overflow/model
    mkdir -p build/overflow
    cp -r model build/overflow/
    patch -d build/overflow -p1 < eco/overflow/model.patch
    python3 build/overflow/model/gen_cases.py --out eco/overflow/cases

The output is the same on every run, so the files here must come out byte for byte. Commit them
together with any change to the model patch.

Changes from the frozen cases
-----------------------------

The file formats are those of the frozen cases, with one field added to ``voxels.hex``.

.. list-table::
   :header-rows: 1

   * - File
     - Field
     - Content
   * - ``voxels.hex``
     - [212]
     - Overflow mark, expected on ``vx_tdata[245]``. It is set on a voxel that lost a point because
       it was full in that tile, and such a voxel always has mask 1111.

Every case keeps its points, configurations, counts and distribution bus. In ``voxels.hex`` only bit
212 differs from the frozen files, except in two cases, which have new tiles after their old ones.

.. list-table::
   :header-rows: 1

   * - Case
     - New tiles
   * - ``merge``
     - Tile 4 sends 5, 6, 9 and 5 points in runs to keys 0 to 3 and five points to each of keys 2044
       to 2047, one a batch behind a smaller key of the same bank, so that every one of them is read
       back. Its last point is the fifth to key 2047. Tile 5 sends 4, 5, 6 and 9 points to keys 101
       to 113 of bank 1 in the same way, then runs of 4, 5, 6 and 9 to keys 5 to 17, and fills
       keys 0 to 3 and 2044 to 2047 with four points each. Tiles 6 and 7 fill the buffers of tiles
       4 and 5 again with four points or fewer on those keys, so none of them is marked.
   * - ``random``
     - Tiles 6 to 9 share one configuration over keys 0 to 255. Tiles 6 and 7 give each key 1 to 9
       points, about 40% of the keys five or more, tile 6 in random order and tile 7 in runs. Tiles
       8 and 9 give four points or fewer to every key marked in tile 6 or 7 and up to six to the
       others, again in random order and in runs.

The generator prints the marks of each case:

.. list-table::
   :header-rows: 1

   * - Case
     - Tiles
     - Beats
     - Overflows
     - Marks
   * - ``workload``
     - 8
     - 16,384
     - 63
     - 56
   * - ``merge``
     - 8
     - 1,496
     - 391
     - 139
   * - ``range``
     - 6
     - 375
     - 24
     - 4
   * - ``partial``
     - 11
     - 104
     - 19
     - 9
   * - ``random``
     - 10
     - 11,405
     - 1,461
     - 357
   * - ``static``
     - 6
     - 1,837
     - 112
     - 21
   * - ``backlog``
     - 16
     - 333
     - 10
     - 5
