# options of the layout program's own for the push tile's clock tree: the
# slew aim at register pins, the skew limit, and the macros' negative pin
# latency built as skew (the program builds no tree to pin latencies without it)
TILE_CLOCK_TREE_OPTIONS = CTS_ARGS="-max_slew 45 -max_skew 20 -latency_as_skew"
