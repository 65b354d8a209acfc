include = "signoff/mini_top.limits.toml"
name = "mini_top"
