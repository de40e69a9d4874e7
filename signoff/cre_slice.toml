# ------------------------------------------------------------------------------
# cre_slice.toml
# Sign-off configuration of the reduction slice
# ------------------------------------------------------------------------------

include = "signoff/cre_slice.limits.toml"
design  = "designs/cre_slice.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
