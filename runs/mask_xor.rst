Masks of the metal-only revision
================================

A metal-only stepping may change only the masks of mcon, met1 to met4 and via
to via3. ``scripts/mask_xor.py`` finds the layers that differ between two GDS
files. It reads both with KLayout, takes every layer and datatype present in
either file, flattens each from the top cell and XORs it in 250 um tiles on 4
threads. XOR sees polygons only, so the texts of every layer are also compared
by string and place, in 4 forked workers. A layer differs where its XOR area is
above zero or a text differs. The script exits non-zero where a layer outside
the allowed list differs, where it cannot read a file, where a file does not
have exactly one top cell, or where a layer is missing from its table of sky130
names.

``make metal_masks`` compares the channel protection revision's
build/eco/layout/10_protect.gds with build/metal/layout/11_metal.gds and
writes the table to build/metal/handoff/masks.txt. The allowed list is the
drawing datatype of the eight layers. Their pin (16) and label (5) datatypes
are left off on purpose. In these files they hold the block's pins and the
cells' own pin shapes and labels. The revision keeps every port and every cell
as it is, so a difference there is a moved pin or a changed cell, which the
stepping must not have, and it is no mask anyway.

Runs
----

The runs below were started through make with the file names given as
variables, for example::

   make -o build/layout/9_eco.gds -o build/eco/layout/10_protect.gds metal_masks \
       METAL_MASKS_BEFORE=build/layout/9_eco.gds METAL_MASKS_AFTER=build/eco/layout/10_protect.gds \
       METAL_MASKS_TABLE=/tmp/mx/masks_bad.txt

The ``-o`` options keep make from checking the layouts' own build chains, and
the tables went to /tmp so that none of them stands in the hand-off folder.

================================  ======================  ======  ========  ==================  ========
before                            after                   layers  differ    outside the list    result
================================  ======================  ======  ========  ==================  ========
9_eco.gds (base)                  10_protect.gds          51      26        18                  FAIL, 2
10_protect.gds                    10_protect.gds          51      0         0                   PASS, 0
10_protect.gds                    11_metal.gds            51      8         0                   PASS, 0
================================  ======================  ======  ========  ==================  ========

The result column gives the script's verdict and make's exit status.

The base against the channel protection revision is the bad pair, because
that ECO added and moved cells. The script fails on it as it should. Some lines
of its table:

.. code-block:: text

   layer     name                  differs   XOR area (um2)  texts differing
   64/20     nwell.drawing         no                 0.000                0
   65/20     diff.drawing          YES             1704.295                0
   66/20     poly.drawing          YES             1299.642                0
   66/44     licon1.drawing        YES              361.489                0
   67/20     li1.drawing           YES             1870.480                0
   67/44     mcon.drawing          yes              113.988                0
   68/5      met1.label            YES                0.000             2914
   68/16     met1.pin              YES               70.901                0
   68/20     met1.drawing          yes             9359.745                0
   71/20     met4.drawing          yes            26963.326                0
   71/44     via4.drawing          no                 0.000                0
   72/20     met5.drawing          no                 0.000                0
   95/20     npc.drawing           YES              814.674                0
   outside the allowed list: nwell.label nwell.pin pwell.label diff.drawing poly.short
   poly.drawing licon1.drawing li1.label li1.pin li1.drawing met1.label met1.pin areaid.diode
   text.drawing psdm.drawing npc.drawing pwell.pin outline
   mask_xor: FAIL

nwell stays the same because the new cells took the places of fill cells,
whose wells already ran through those rows. via4 and met5 stay the same
because the ECO kept the power grid.

The last row is the metal-only revision's GDS as the stage had written it
when the check ran (11_metal.gds with sha256 starting 8ccd6f17842f). Its
only differences are the eight allowed layers:

.. code-block:: text

   67/44     mcon.drawing          yes                3.097                0
   68/20     met1.drawing          yes              271.980                0
   68/44     via.drawing           yes               10.553                0
   69/20     met2.drawing          yes              493.955                0
   69/44     via2.drawing          yes               12.120                0
   70/20     met3.drawing          yes              714.937                0
   70/44     via3.drawing          yes                8.320                0
   71/20     met4.drawing          yes             1133.172                0
   outside the allowed list: none
   mask_xor: PASS

Run times
---------

=========================  ======  ======  ======  ==========  ========
pair                       read    XOR     texts   wall clock  memory
=========================  ======  ======  ======  ==========  ========
9_eco against 10_protect   5 s     210 s   47 s    264 s       1.7 GB
10_protect against itself  7 s     204 s   38 s    251 s       1.6 GB
10_protect against metal   5 s     176 s   46 s    228 s       1.7 GB
=========================  ======  ======  ======  ==========  ========

Most of the XOR time goes into flattening the eight SRAM macros and the cells
for every tile. On met1 of the bad pair, tiles of 100 um took 36 s against
38 s at 250 um, and tiles of 1000 um 63 s. KLayout's deep mode took 105 s
there, so the tiles were kept.

Error cases
-----------

The script also ran on small GDS files written for the purpose in /tmp,
each against a file with one met1 box and one poly box.

=================================================  ====  ==================================================
second file                                        exit  message or verdict
=================================================  ====  ==================================================
met1 box widened                                   0     PASS
poly box widened                                   1     FAIL, poly.drawing outside the allowed list
label text changed at the same place (met1.label)  1     FAIL, met1.label, 2 texts differing
layer 199/7 added                                  1     layers without a sky130 name: 199/7
two top cells                                      1     has 2 top cells, one is needed
no cell                                            1     has 0 top cells, one is needed
not a GDS file                                     1     cannot read ... Stream has unknown format
missing file                                       1     cannot read ... Unable to open file
``--allow met9``                                   1     no sky130 layer named met9
=================================================  ====  ==================================================

Not checked
-----------

The name table covers the layers found in these files and their usual
neighbours, not the whole kit, so a file with, say, a met1 fill datatype
stops the script until the table names it. Texts are compared by string and
anchor only, not by size or orientation. The metal revision's table is from
one state of a stage still being worked on, so ``make metal_masks`` has to run
again on its final GDS, and only that run writes the hand-off copy.
The layer map of stream_gds.py has no entry for the shapes of a DEF's FILLS
section, which KLayout names met1.FILL and so on, so fill placed there is
expected to be dropped before it reaches the GDS or this check. This was not
tried, because the DEFs here have no such section.
