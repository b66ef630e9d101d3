include = "signoff/push_tile.limits.toml"
design = "designs/push_tile.json"
