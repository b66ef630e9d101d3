include = "signoff/pic_engine.limits.toml"
design = "designs/pic_engine.json"
