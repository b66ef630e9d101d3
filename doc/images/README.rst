Layout pictures
===============

The pictures in this folder are drawn by ``make images`` from the layouts in ``build/`` and are not edited
by hand. OpenROAD's viewer draws them without a display. Every outline and label is placed from the boxes of
the instances and blockages in the DEF that the picture is drawn from.

``push_tile_placed.png`` shows the push tile after detailed placement and ``push_tile_routed.png`` after
routing, without the supply grid. Each of the seven macros is outlined and labelled with its role from the
collar table (Penafiel-PIC integration notes, section Collar and chain map). The field memory and particle
buffers 0 and 1 (``fakeram_256x128``) stand along the north edge, and current banks 0 to 3
(``fakeregfile_64x64``) stand in two back-to-back pairs in the south half, in a colour of their own. A bank
is narrower than its label, so the labels of a pair are set at different heights.

``pic_engine_placed.png`` and ``pic_engine_routed.png`` show the engine with its placement density, since
single cells are below a pixel at that size. The eight push tiles are outlined and carry their instance names,
``u_tile_0`` to ``u_tile_7``. The keep-out is the placement blockage at the south-west corner, and the top
band is the region from the keep-out to the north edge, west of the first tile column (Penafiel-PIC plan,
section Engine floorplan). Each is outlined in a colour of its own and labelled.

From release 1.4 every picture also marks the spare groups, each outlined in yellow (Penafiel-PIC plan,
section Spare cells and metal revision): sixteen in the tile, between and beside its macros, and 41 in the
engine's top band and corridors. The four pictures committed here were drawn from the layouts of the ``make
signoff`` run on a clean checkout of ``a46dbca``: the two routed pictures by that run and the two placed
pictures by ``make push_tile-placed-image pic_engine-image`` in the same checkout after it.

``pic_engine_eco1.png`` shows the part of the top band that holds the cells added by release 1.3's ECO, with
the wires left out and the added cells highlighted: the new cones and registers at the band's north end,
beside the APB block and ``core_regs``, the egress monitor beside the egress port registers, and the hold and
repair cells. It was drawn by ``make eco1-image`` in the ``make signoff`` run on a clean checkout of
``6edd74c``, and is rebuilt from release 1.3's commit ``6069a03``.
