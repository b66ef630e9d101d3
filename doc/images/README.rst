Layout pictures
===============

The pictures in this folder are drawn by ``make images`` from the placed layouts in ``build/`` and are not
edited by hand. ``push_tile_placed.png`` shows the push tile after detailed placement, without its supply
grid. ``pic_engine_placed.png`` shows the engine's placement density, since single cells are below a pixel at
that size.
