# Written by flow/rsmp_top/power_sources.tcl (make pdn LEVEL=rsmp_top) as
# build/rsmp_top/bumps.toml and kept here unchanged, so that sign-off reads it
# without a build; make signoff-top fails where the two differ.

# ---------------------------------------------------------------
# bumps.toml                   Bump feed points of the top grid
# ---------------------------------------------------------------

# 40 bumps at a 40 um pitch, 16 um pads, feed points on M9
#   VDD 11.760 23.370
#   VSS 11.760 63.370
#   VDD 11.760 103.370
#   VSS 11.760 143.370
#   VDD 11.760 183.370
#   VSS 11.760 223.370
#   VDD 11.760 263.370
#   VSS 51.760 23.370
#   VDD 51.760 63.370
#   VSS 51.760 103.370
#   VDD 51.760 143.370
#   VSS 51.760 183.370
#   VDD 51.760 223.370
#   VSS 51.760 263.370
#   VDD 91.760 23.370
#   VSS 91.760 63.370
#   VDD 91.760 103.370
#   VSS 91.760 143.370
#   VDD 91.760 183.370
#   VSS 91.760 223.370
#   VDD 91.760 263.370
#   VSS 131.760 23.370
#   VDD 131.760 63.370
#   VSS 131.760 103.370
#   VDD 131.760 143.370
#   VSS 131.760 183.370
#   VDD 131.760 223.370
#   VSS 131.760 263.370
#   VDD 171.760 23.370
#   VSS 171.760 63.370
#   VDD 171.760 103.370
#   VSS 171.760 143.370
#   VSS 211.760 23.370
#   VDD 211.760 63.370
#   VSS 211.760 103.370
#   VDD 211.760 143.370
#   VDD 251.760 23.370
#   VSS 251.760 63.370
#   VDD 251.760 103.370
#   VSS 251.760 143.370

[power]
sources.VDD = [
    ["M9", 19.260, 17.370],
    ["M9", 19.260, 23.370],
    ["M9", 19.260, 29.370],
    ["M9", 9.260, 17.370],
    ["M9", 9.260, 23.370],
    ["M9", 9.260, 29.370],
    ["M9", 19.260, 97.370],
    ["M9", 19.260, 103.370],
    ["M9", 19.260, 109.370],
    ["M9", 9.260, 97.370],
    ["M9", 9.260, 103.370],
    ["M9", 9.260, 109.370],
    ["M9", 19.260, 177.370],
    ["M9", 19.260, 183.370],
    ["M9", 19.260, 189.370],
    ["M9", 9.260, 177.370],
    ["M9", 9.260, 183.370],
    ["M9", 9.260, 189.370],
    ["M9", 19.260, 257.370],
    ["M9", 19.260, 263.370],
    ["M9", 19.260, 269.370],
    ["M9", 9.260, 257.370],
    ["M9", 9.260, 263.370],
    ["M9", 9.260, 269.370],
    ["M9", 59.260, 57.370],
    ["M9", 59.260, 63.370],
    ["M9", 59.260, 69.370],
    ["M9", 49.260, 57.370],
    ["M9", 49.260, 63.370],
    ["M9", 49.260, 69.370],
    ["M9", 59.260, 137.370],
    ["M9", 59.260, 143.370],
    ["M9", 59.260, 149.370],
    ["M9", 49.260, 137.370],
    ["M9", 49.260, 143.370],
    ["M9", 49.260, 149.370],
    ["M9", 59.260, 217.370],
    ["M9", 59.260, 223.370],
    ["M9", 59.260, 229.370],
    ["M9", 49.260, 217.370],
    ["M9", 49.260, 223.370],
    ["M9", 49.260, 229.370],
    ["M9", 99.260, 17.370],
    ["M9", 99.260, 23.370],
    ["M9", 99.260, 29.370],
    ["M9", 89.260, 17.370],
    ["M9", 89.260, 23.370],
    ["M9", 89.260, 29.370],
    ["M9", 99.260, 97.370],
    ["M9", 99.260, 103.370],
    ["M9", 99.260, 109.370],
    ["M9", 89.260, 97.370],
    ["M9", 89.260, 103.370],
    ["M9", 89.260, 109.370],
    ["M9", 99.260, 177.370],
    ["M9", 99.260, 183.370],
    ["M9", 99.260, 189.370],
    ["M9", 89.260, 177.370],
    ["M9", 89.260, 183.370],
    ["M9", 89.260, 189.370],
    ["M9", 99.260, 257.370],
    ["M9", 99.260, 263.370],
    ["M9", 99.260, 269.370],
    ["M9", 89.260, 257.370],
    ["M9", 89.260, 263.370],
    ["M9", 89.260, 269.370],
    ["M9", 139.260, 57.370],
    ["M9", 139.260, 63.370],
    ["M9", 139.260, 69.370],
    ["M9", 129.260, 57.370],
    ["M9", 129.260, 63.370],
    ["M9", 129.260, 69.370],
    ["M9", 139.260, 137.370],
    ["M9", 139.260, 143.370],
    ["M9", 139.260, 149.370],
    ["M9", 129.260, 137.370],
    ["M9", 129.260, 143.370],
    ["M9", 129.260, 149.370],
    ["M9", 139.260, 217.370],
    ["M9", 139.260, 223.370],
    ["M9", 139.260, 229.370],
    ["M9", 129.260, 217.370],
    ["M9", 129.260, 223.370],
    ["M9", 129.260, 229.370],
    ["M9", 179.260, 17.370],
    ["M9", 179.260, 23.370],
    ["M9", 179.260, 29.370],
    ["M9", 169.260, 17.370],
    ["M9", 169.260, 23.370],
    ["M9", 169.260, 29.370],
    ["M9", 179.260, 97.370],
    ["M9", 179.260, 103.370],
    ["M9", 179.260, 109.370],
    ["M9", 169.260, 97.370],
    ["M9", 169.260, 103.370],
    ["M9", 169.260, 109.370],
    ["M9", 219.260, 57.370],
    ["M9", 219.260, 63.370],
    ["M9", 219.260, 69.370],
    ["M9", 209.260, 57.370],
    ["M9", 209.260, 63.370],
    ["M9", 209.260, 69.370],
    ["M9", 219.260, 137.370],
    ["M9", 219.260, 143.370],
    ["M9", 219.260, 149.370],
    ["M9", 209.260, 137.370],
    ["M9", 209.260, 143.370],
    ["M9", 209.260, 149.370],
    ["M9", 259.260, 17.370],
    ["M9", 259.260, 23.370],
    ["M9", 259.260, 29.370],
    ["M9", 249.260, 17.370],
    ["M9", 249.260, 23.370],
    ["M9", 249.260, 29.370],
    ["M9", 259.260, 97.370],
    ["M9", 259.260, 103.370],
    ["M9", 259.260, 109.370],
    ["M9", 249.260, 97.370],
    ["M9", 249.260, 103.370],
    ["M9", 249.260, 109.370],
]
sources.VSS = [
    ["M9", 14.260, 57.370],
    ["M9", 14.260, 63.370],
    ["M9", 14.260, 69.370],
    ["M9", 4.260, 57.370],
    ["M9", 4.260, 63.370],
    ["M9", 4.260, 69.370],
    ["M9", 14.260, 137.370],
    ["M9", 14.260, 143.370],
    ["M9", 14.260, 149.370],
    ["M9", 4.260, 137.370],
    ["M9", 4.260, 143.370],
    ["M9", 4.260, 149.370],
    ["M9", 14.260, 217.370],
    ["M9", 14.260, 223.370],
    ["M9", 14.260, 229.370],
    ["M9", 4.260, 217.370],
    ["M9", 4.260, 223.370],
    ["M9", 4.260, 229.370],
    ["M9", 54.260, 17.370],
    ["M9", 54.260, 23.370],
    ["M9", 54.260, 29.370],
    ["M9", 44.260, 17.370],
    ["M9", 44.260, 23.370],
    ["M9", 44.260, 29.370],
    ["M9", 54.260, 97.370],
    ["M9", 54.260, 103.370],
    ["M9", 54.260, 109.370],
    ["M9", 44.260, 97.370],
    ["M9", 44.260, 103.370],
    ["M9", 44.260, 109.370],
    ["M9", 54.260, 177.370],
    ["M9", 54.260, 183.370],
    ["M9", 54.260, 189.370],
    ["M9", 44.260, 177.370],
    ["M9", 44.260, 183.370],
    ["M9", 44.260, 189.370],
    ["M9", 54.260, 257.370],
    ["M9", 54.260, 263.370],
    ["M9", 54.260, 269.370],
    ["M9", 44.260, 257.370],
    ["M9", 44.260, 263.370],
    ["M9", 44.260, 269.370],
    ["M9", 94.260, 57.370],
    ["M9", 94.260, 63.370],
    ["M9", 94.260, 69.370],
    ["M9", 84.260, 57.370],
    ["M9", 84.260, 63.370],
    ["M9", 84.260, 69.370],
    ["M9", 94.260, 137.370],
    ["M9", 94.260, 143.370],
    ["M9", 94.260, 149.370],
    ["M9", 84.260, 137.370],
    ["M9", 84.260, 143.370],
    ["M9", 84.260, 149.370],
    ["M9", 94.260, 217.370],
    ["M9", 94.260, 223.370],
    ["M9", 94.260, 229.370],
    ["M9", 84.260, 217.370],
    ["M9", 84.260, 223.370],
    ["M9", 84.260, 229.370],
    ["M9", 134.260, 17.370],
    ["M9", 134.260, 23.370],
    ["M9", 134.260, 29.370],
    ["M9", 124.260, 17.370],
    ["M9", 124.260, 23.370],
    ["M9", 124.260, 29.370],
    ["M9", 134.260, 97.370],
    ["M9", 134.260, 103.370],
    ["M9", 134.260, 109.370],
    ["M9", 124.260, 97.370],
    ["M9", 124.260, 103.370],
    ["M9", 124.260, 109.370],
    ["M9", 134.260, 177.370],
    ["M9", 134.260, 183.370],
    ["M9", 134.260, 189.370],
    ["M9", 124.260, 177.370],
    ["M9", 124.260, 183.370],
    ["M9", 124.260, 189.370],
    ["M9", 134.260, 257.370],
    ["M9", 134.260, 263.370],
    ["M9", 134.260, 269.370],
    ["M9", 124.260, 257.370],
    ["M9", 124.260, 263.370],
    ["M9", 124.260, 269.370],
    ["M9", 174.260, 57.370],
    ["M9", 174.260, 63.370],
    ["M9", 174.260, 69.370],
    ["M9", 164.260, 57.370],
    ["M9", 164.260, 63.370],
    ["M9", 164.260, 69.370],
    ["M9", 174.260, 137.370],
    ["M9", 174.260, 143.370],
    ["M9", 174.260, 149.370],
    ["M9", 164.260, 137.370],
    ["M9", 164.260, 143.370],
    ["M9", 164.260, 149.370],
    ["M9", 214.260, 17.370],
    ["M9", 214.260, 23.370],
    ["M9", 214.260, 29.370],
    ["M9", 204.260, 17.370],
    ["M9", 204.260, 23.370],
    ["M9", 204.260, 29.370],
    ["M9", 214.260, 97.370],
    ["M9", 214.260, 103.370],
    ["M9", 214.260, 109.370],
    ["M9", 204.260, 97.370],
    ["M9", 204.260, 103.370],
    ["M9", 204.260, 109.370],
    ["M9", 254.260, 57.370],
    ["M9", 254.260, 63.370],
    ["M9", 254.260, 69.370],
    ["M9", 244.260, 57.370],
    ["M9", 244.260, 63.370],
    ["M9", 244.260, 69.370],
    ["M9", 254.260, 137.370],
    ["M9", 254.260, 143.370],
    ["M9", 254.260, 149.370],
    ["M9", 244.260, 137.370],
    ["M9", 244.260, 143.370],
    ["M9", 244.260, 149.370],
]
