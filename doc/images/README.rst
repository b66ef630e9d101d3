Layout pictures
===============

The pictures in this folder are drawn by ``make images`` from the layouts in ``build/`` and are not edited
by hand. ``push_tile_placed.png`` shows the push tile after detailed placement and ``push_tile_routed.png``
after routing, without the supply grid. ``pic_engine_placed.png`` and ``pic_engine_routed.png`` show the
engine, with its placement density, since single cells are below a pixel at that size.

The pictures committed here were drawn from the layouts of commit ``017a9f1``: the tile at 52% routed
utilization and the engine with its second grid, the kept reset bypass, the hold repair and the scan order of
that commit.
