# Written by flow/rsmp_top/power_sources.tcl (make pdn LEVEL=rsmp_top) as
# build/rsmp_top/bumps.toml and kept here unchanged, so that sign-off reads it
# without a build; make signoff-top fails where the two differ.

# ---------------------------------------------------------------
# bumps.toml                   Bump feed points of the top grid
# ---------------------------------------------------------------

# 40 bumps at a 40 um pitch, 16 um pads, feed points on M9
#   VDD 12.408 23.370
#   VSS 12.408 63.370
#   VDD 12.408 103.370
#   VSS 12.408 143.370
#   VDD 12.408 183.370
#   VSS 12.408 223.370
#   VDD 12.408 263.370
#   VSS 52.408 23.370
#   VDD 52.408 63.370
#   VSS 52.408 103.370
#   VDD 52.408 143.370
#   VSS 52.408 183.370
#   VDD 52.408 223.370
#   VSS 52.408 263.370
#   VDD 92.408 23.370
#   VSS 92.408 63.370
#   VDD 92.408 103.370
#   VSS 92.408 143.370
#   VDD 92.408 183.370
#   VSS 92.408 223.370
#   VDD 92.408 263.370
#   VSS 132.408 23.370
#   VDD 132.408 63.370
#   VSS 132.408 103.370
#   VDD 132.408 143.370
#   VSS 132.408 183.370
#   VDD 132.408 223.370
#   VSS 132.408 263.370
#   VDD 172.408 23.370
#   VSS 172.408 63.370
#   VDD 172.408 103.370
#   VSS 172.408 143.370
#   VSS 212.408 23.370
#   VDD 212.408 63.370
#   VSS 212.408 103.370
#   VDD 212.408 143.370
#   VDD 252.408 23.370
#   VSS 252.408 63.370
#   VDD 252.408 103.370
#   VSS 252.408 143.370

[power]
sources.VDD = [
    ["M9", 19.908, 17.370],
    ["M9", 19.908, 23.370],
    ["M9", 19.908, 29.370],
    ["M9", 9.908, 17.370],
    ["M9", 9.908, 23.370],
    ["M9", 9.908, 29.370],
    ["M9", 19.908, 97.370],
    ["M9", 19.908, 103.370],
    ["M9", 19.908, 109.370],
    ["M9", 9.908, 97.370],
    ["M9", 9.908, 103.370],
    ["M9", 9.908, 109.370],
    ["M9", 19.908, 177.370],
    ["M9", 19.908, 183.370],
    ["M9", 19.908, 189.370],
    ["M9", 9.908, 177.370],
    ["M9", 9.908, 183.370],
    ["M9", 9.908, 189.370],
    ["M9", 19.908, 257.370],
    ["M9", 19.908, 263.370],
    ["M9", 19.908, 269.370],
    ["M9", 9.908, 257.370],
    ["M9", 9.908, 263.370],
    ["M9", 9.908, 269.370],
    ["M9", 59.908, 57.370],
    ["M9", 59.908, 63.370],
    ["M9", 59.908, 69.370],
    ["M9", 49.908, 57.370],
    ["M9", 49.908, 63.370],
    ["M9", 49.908, 69.370],
    ["M9", 59.908, 137.370],
    ["M9", 59.908, 143.370],
    ["M9", 59.908, 149.370],
    ["M9", 49.908, 137.370],
    ["M9", 49.908, 143.370],
    ["M9", 49.908, 149.370],
    ["M9", 59.908, 217.370],
    ["M9", 59.908, 223.370],
    ["M9", 59.908, 229.370],
    ["M9", 49.908, 217.370],
    ["M9", 49.908, 223.370],
    ["M9", 49.908, 229.370],
    ["M9", 99.908, 17.370],
    ["M9", 99.908, 23.370],
    ["M9", 99.908, 29.370],
    ["M9", 89.908, 17.370],
    ["M9", 89.908, 23.370],
    ["M9", 89.908, 29.370],
    ["M9", 99.908, 97.370],
    ["M9", 99.908, 103.370],
    ["M9", 99.908, 109.370],
    ["M9", 89.908, 97.370],
    ["M9", 89.908, 103.370],
    ["M9", 89.908, 109.370],
    ["M9", 99.908, 177.370],
    ["M9", 99.908, 183.370],
    ["M9", 99.908, 189.370],
    ["M9", 89.908, 177.370],
    ["M9", 89.908, 183.370],
    ["M9", 89.908, 189.370],
    ["M9", 99.908, 257.370],
    ["M9", 99.908, 263.370],
    ["M9", 99.908, 269.370],
    ["M9", 89.908, 257.370],
    ["M9", 89.908, 263.370],
    ["M9", 89.908, 269.370],
    ["M9", 139.908, 57.370],
    ["M9", 139.908, 63.370],
    ["M9", 139.908, 69.370],
    ["M9", 129.908, 57.370],
    ["M9", 129.908, 63.370],
    ["M9", 129.908, 69.370],
    ["M9", 139.908, 137.370],
    ["M9", 139.908, 143.370],
    ["M9", 139.908, 149.370],
    ["M9", 129.908, 137.370],
    ["M9", 129.908, 143.370],
    ["M9", 129.908, 149.370],
    ["M9", 139.908, 217.370],
    ["M9", 139.908, 223.370],
    ["M9", 139.908, 229.370],
    ["M9", 129.908, 217.370],
    ["M9", 129.908, 223.370],
    ["M9", 129.908, 229.370],
    ["M9", 179.908, 17.370],
    ["M9", 179.908, 23.370],
    ["M9", 179.908, 29.370],
    ["M9", 169.908, 17.370],
    ["M9", 169.908, 23.370],
    ["M9", 169.908, 29.370],
    ["M9", 179.908, 97.370],
    ["M9", 179.908, 103.370],
    ["M9", 179.908, 109.370],
    ["M9", 169.908, 97.370],
    ["M9", 169.908, 103.370],
    ["M9", 169.908, 109.370],
    ["M9", 219.908, 57.370],
    ["M9", 219.908, 63.370],
    ["M9", 219.908, 69.370],
    ["M9", 209.908, 57.370],
    ["M9", 209.908, 63.370],
    ["M9", 209.908, 69.370],
    ["M9", 219.908, 137.370],
    ["M9", 219.908, 143.370],
    ["M9", 219.908, 149.370],
    ["M9", 209.908, 137.370],
    ["M9", 209.908, 143.370],
    ["M9", 209.908, 149.370],
    ["M9", 259.908, 17.370],
    ["M9", 259.908, 23.370],
    ["M9", 259.908, 29.370],
    ["M9", 249.908, 17.370],
    ["M9", 249.908, 23.370],
    ["M9", 249.908, 29.370],
    ["M9", 259.908, 97.370],
    ["M9", 259.908, 103.370],
    ["M9", 259.908, 109.370],
    ["M9", 249.908, 97.370],
    ["M9", 249.908, 103.370],
    ["M9", 249.908, 109.370],
]
sources.VSS = [
    ["M9", 14.908, 57.370],
    ["M9", 14.908, 63.370],
    ["M9", 14.908, 69.370],
    ["M9", 4.908, 57.370],
    ["M9", 4.908, 63.370],
    ["M9", 4.908, 69.370],
    ["M9", 14.908, 137.370],
    ["M9", 14.908, 143.370],
    ["M9", 14.908, 149.370],
    ["M9", 4.908, 137.370],
    ["M9", 4.908, 143.370],
    ["M9", 4.908, 149.370],
    ["M9", 14.908, 217.370],
    ["M9", 14.908, 223.370],
    ["M9", 14.908, 229.370],
    ["M9", 4.908, 217.370],
    ["M9", 4.908, 223.370],
    ["M9", 4.908, 229.370],
    ["M9", 54.908, 17.370],
    ["M9", 54.908, 23.370],
    ["M9", 54.908, 29.370],
    ["M9", 44.908, 17.370],
    ["M9", 44.908, 23.370],
    ["M9", 44.908, 29.370],
    ["M9", 54.908, 97.370],
    ["M9", 54.908, 103.370],
    ["M9", 54.908, 109.370],
    ["M9", 44.908, 97.370],
    ["M9", 44.908, 103.370],
    ["M9", 44.908, 109.370],
    ["M9", 54.908, 177.370],
    ["M9", 54.908, 183.370],
    ["M9", 54.908, 189.370],
    ["M9", 44.908, 177.370],
    ["M9", 44.908, 183.370],
    ["M9", 44.908, 189.370],
    ["M9", 54.908, 257.370],
    ["M9", 54.908, 263.370],
    ["M9", 54.908, 269.370],
    ["M9", 44.908, 257.370],
    ["M9", 44.908, 263.370],
    ["M9", 44.908, 269.370],
    ["M9", 94.908, 57.370],
    ["M9", 94.908, 63.370],
    ["M9", 94.908, 69.370],
    ["M9", 84.908, 57.370],
    ["M9", 84.908, 63.370],
    ["M9", 84.908, 69.370],
    ["M9", 94.908, 137.370],
    ["M9", 94.908, 143.370],
    ["M9", 94.908, 149.370],
    ["M9", 84.908, 137.370],
    ["M9", 84.908, 143.370],
    ["M9", 84.908, 149.370],
    ["M9", 94.908, 217.370],
    ["M9", 94.908, 223.370],
    ["M9", 94.908, 229.370],
    ["M9", 84.908, 217.370],
    ["M9", 84.908, 223.370],
    ["M9", 84.908, 229.370],
    ["M9", 134.908, 17.370],
    ["M9", 134.908, 23.370],
    ["M9", 134.908, 29.370],
    ["M9", 124.908, 17.370],
    ["M9", 124.908, 23.370],
    ["M9", 124.908, 29.370],
    ["M9", 134.908, 97.370],
    ["M9", 134.908, 103.370],
    ["M9", 134.908, 109.370],
    ["M9", 124.908, 97.370],
    ["M9", 124.908, 103.370],
    ["M9", 124.908, 109.370],
    ["M9", 134.908, 177.370],
    ["M9", 134.908, 183.370],
    ["M9", 134.908, 189.370],
    ["M9", 124.908, 177.370],
    ["M9", 124.908, 183.370],
    ["M9", 124.908, 189.370],
    ["M9", 134.908, 257.370],
    ["M9", 134.908, 263.370],
    ["M9", 134.908, 269.370],
    ["M9", 124.908, 257.370],
    ["M9", 124.908, 263.370],
    ["M9", 124.908, 269.370],
    ["M9", 174.908, 57.370],
    ["M9", 174.908, 63.370],
    ["M9", 174.908, 69.370],
    ["M9", 164.908, 57.370],
    ["M9", 164.908, 63.370],
    ["M9", 164.908, 69.370],
    ["M9", 174.908, 137.370],
    ["M9", 174.908, 143.370],
    ["M9", 174.908, 149.370],
    ["M9", 164.908, 137.370],
    ["M9", 164.908, 143.370],
    ["M9", 164.908, 149.370],
    ["M9", 214.908, 17.370],
    ["M9", 214.908, 23.370],
    ["M9", 214.908, 29.370],
    ["M9", 204.908, 17.370],
    ["M9", 204.908, 23.370],
    ["M9", 204.908, 29.370],
    ["M9", 214.908, 97.370],
    ["M9", 214.908, 103.370],
    ["M9", 214.908, 109.370],
    ["M9", 204.908, 97.370],
    ["M9", 204.908, 103.370],
    ["M9", 204.908, 109.370],
    ["M9", 254.908, 57.370],
    ["M9", 254.908, 63.370],
    ["M9", 254.908, 69.370],
    ["M9", 244.908, 57.370],
    ["M9", 244.908, 63.370],
    ["M9", 244.908, 69.370],
    ["M9", 254.908, 137.370],
    ["M9", 254.908, 143.370],
    ["M9", 254.908, 149.370],
    ["M9", 244.908, 137.370],
    ["M9", 244.908, 143.370],
    ["M9", 244.908, 149.370],
]
