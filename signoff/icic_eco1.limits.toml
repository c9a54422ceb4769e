# Skrymir-ICIC first metal fix: sign-off limits, those of the block
include = "signoff/icic.limits.toml"
