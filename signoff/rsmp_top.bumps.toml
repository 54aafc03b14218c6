# Written by flow/rsmp_top/power_sources.tcl (make pdn LEVEL=rsmp_top) as
# build/rsmp_top/bumps.toml and kept here unchanged, so that sign-off reads it
# without a build; make signoff-top fails where the two differ.

# ---------------------------------------------------------------
# bumps.toml                   Bump feed points of the top grid
# ---------------------------------------------------------------

# 40 bumps at a 40 um pitch, 16 um pads, feed points on M9
#   VDD 13.704 23.370
#   VSS 13.704 63.370
#   VDD 13.704 103.370
#   VSS 13.704 143.370
#   VDD 13.704 183.370
#   VSS 13.704 223.370
#   VDD 13.704 263.370
#   VSS 53.704 23.370
#   VDD 53.704 63.370
#   VSS 53.704 103.370
#   VDD 53.704 143.370
#   VSS 53.704 183.370
#   VDD 53.704 223.370
#   VSS 53.704 263.370
#   VDD 93.704 23.370
#   VSS 93.704 63.370
#   VDD 93.704 103.370
#   VSS 93.704 143.370
#   VDD 93.704 183.370
#   VSS 93.704 223.370
#   VDD 93.704 263.370
#   VSS 133.704 23.370
#   VDD 133.704 63.370
#   VSS 133.704 103.370
#   VDD 133.704 143.370
#   VSS 133.704 183.370
#   VDD 133.704 223.370
#   VSS 133.704 263.370
#   VDD 173.704 23.370
#   VSS 173.704 63.370
#   VDD 173.704 103.370
#   VSS 173.704 143.370
#   VSS 213.704 23.370
#   VDD 213.704 63.370
#   VSS 213.704 103.370
#   VDD 213.704 143.370
#   VDD 253.704 23.370
#   VSS 253.704 63.370
#   VDD 253.704 103.370
#   VSS 253.704 143.370

[power]
sources.VDD = [
    ["M9", 21.204, 17.370],
    ["M9", 21.204, 23.370],
    ["M9", 21.204, 29.370],
    ["M9", 11.204, 17.370],
    ["M9", 11.204, 23.370],
    ["M9", 11.204, 29.370],
    ["M9", 21.204, 97.370],
    ["M9", 21.204, 103.370],
    ["M9", 21.204, 109.370],
    ["M9", 11.204, 97.370],
    ["M9", 11.204, 103.370],
    ["M9", 11.204, 109.370],
    ["M9", 21.204, 177.370],
    ["M9", 21.204, 183.370],
    ["M9", 21.204, 189.370],
    ["M9", 11.204, 177.370],
    ["M9", 11.204, 183.370],
    ["M9", 11.204, 189.370],
    ["M9", 21.204, 257.370],
    ["M9", 21.204, 263.370],
    ["M9", 21.204, 269.370],
    ["M9", 11.204, 257.370],
    ["M9", 11.204, 263.370],
    ["M9", 11.204, 269.370],
    ["M9", 61.204, 57.370],
    ["M9", 61.204, 63.370],
    ["M9", 61.204, 69.370],
    ["M9", 51.204, 57.370],
    ["M9", 51.204, 63.370],
    ["M9", 51.204, 69.370],
    ["M9", 61.204, 137.370],
    ["M9", 61.204, 143.370],
    ["M9", 61.204, 149.370],
    ["M9", 51.204, 137.370],
    ["M9", 51.204, 143.370],
    ["M9", 51.204, 149.370],
    ["M9", 61.204, 217.370],
    ["M9", 61.204, 223.370],
    ["M9", 61.204, 229.370],
    ["M9", 51.204, 217.370],
    ["M9", 51.204, 223.370],
    ["M9", 51.204, 229.370],
    ["M9", 101.204, 17.370],
    ["M9", 101.204, 23.370],
    ["M9", 101.204, 29.370],
    ["M9", 91.204, 17.370],
    ["M9", 91.204, 23.370],
    ["M9", 91.204, 29.370],
    ["M9", 101.204, 97.370],
    ["M9", 101.204, 103.370],
    ["M9", 101.204, 109.370],
    ["M9", 91.204, 97.370],
    ["M9", 91.204, 103.370],
    ["M9", 91.204, 109.370],
    ["M9", 101.204, 177.370],
    ["M9", 101.204, 183.370],
    ["M9", 101.204, 189.370],
    ["M9", 91.204, 177.370],
    ["M9", 91.204, 183.370],
    ["M9", 91.204, 189.370],
    ["M9", 101.204, 257.370],
    ["M9", 101.204, 263.370],
    ["M9", 101.204, 269.370],
    ["M9", 91.204, 257.370],
    ["M9", 91.204, 263.370],
    ["M9", 91.204, 269.370],
    ["M9", 141.204, 57.370],
    ["M9", 141.204, 63.370],
    ["M9", 141.204, 69.370],
    ["M9", 131.204, 57.370],
    ["M9", 131.204, 63.370],
    ["M9", 131.204, 69.370],
    ["M9", 141.204, 137.370],
    ["M9", 141.204, 143.370],
    ["M9", 141.204, 149.370],
    ["M9", 131.204, 137.370],
    ["M9", 131.204, 143.370],
    ["M9", 131.204, 149.370],
    ["M9", 141.204, 217.370],
    ["M9", 141.204, 223.370],
    ["M9", 141.204, 229.370],
    ["M9", 131.204, 217.370],
    ["M9", 131.204, 223.370],
    ["M9", 131.204, 229.370],
    ["M9", 181.204, 17.370],
    ["M9", 181.204, 23.370],
    ["M9", 181.204, 29.370],
    ["M9", 171.204, 17.370],
    ["M9", 171.204, 23.370],
    ["M9", 171.204, 29.370],
    ["M9", 181.204, 97.370],
    ["M9", 181.204, 103.370],
    ["M9", 181.204, 109.370],
    ["M9", 171.204, 97.370],
    ["M9", 171.204, 103.370],
    ["M9", 171.204, 109.370],
    ["M9", 221.204, 57.370],
    ["M9", 221.204, 63.370],
    ["M9", 221.204, 69.370],
    ["M9", 211.204, 57.370],
    ["M9", 211.204, 63.370],
    ["M9", 211.204, 69.370],
    ["M9", 221.204, 137.370],
    ["M9", 221.204, 143.370],
    ["M9", 221.204, 149.370],
    ["M9", 211.204, 137.370],
    ["M9", 211.204, 143.370],
    ["M9", 211.204, 149.370],
    ["M9", 261.204, 17.370],
    ["M9", 261.204, 23.370],
    ["M9", 261.204, 29.370],
    ["M9", 251.204, 17.370],
    ["M9", 251.204, 23.370],
    ["M9", 251.204, 29.370],
    ["M9", 261.204, 97.370],
    ["M9", 261.204, 103.370],
    ["M9", 261.204, 109.370],
    ["M9", 251.204, 97.370],
    ["M9", 251.204, 103.370],
    ["M9", 251.204, 109.370],
]
sources.VSS = [
    ["M9", 16.204, 57.370],
    ["M9", 16.204, 63.370],
    ["M9", 16.204, 69.370],
    ["M9", 6.204, 57.370],
    ["M9", 6.204, 63.370],
    ["M9", 6.204, 69.370],
    ["M9", 16.204, 137.370],
    ["M9", 16.204, 143.370],
    ["M9", 16.204, 149.370],
    ["M9", 6.204, 137.370],
    ["M9", 6.204, 143.370],
    ["M9", 6.204, 149.370],
    ["M9", 16.204, 217.370],
    ["M9", 16.204, 223.370],
    ["M9", 16.204, 229.370],
    ["M9", 6.204, 217.370],
    ["M9", 6.204, 223.370],
    ["M9", 6.204, 229.370],
    ["M9", 56.204, 17.370],
    ["M9", 56.204, 23.370],
    ["M9", 56.204, 29.370],
    ["M9", 46.204, 17.370],
    ["M9", 46.204, 23.370],
    ["M9", 46.204, 29.370],
    ["M9", 56.204, 97.370],
    ["M9", 56.204, 103.370],
    ["M9", 56.204, 109.370],
    ["M9", 46.204, 97.370],
    ["M9", 46.204, 103.370],
    ["M9", 46.204, 109.370],
    ["M9", 56.204, 177.370],
    ["M9", 56.204, 183.370],
    ["M9", 56.204, 189.370],
    ["M9", 46.204, 177.370],
    ["M9", 46.204, 183.370],
    ["M9", 46.204, 189.370],
    ["M9", 56.204, 257.370],
    ["M9", 56.204, 263.370],
    ["M9", 56.204, 269.370],
    ["M9", 46.204, 257.370],
    ["M9", 46.204, 263.370],
    ["M9", 46.204, 269.370],
    ["M9", 96.204, 57.370],
    ["M9", 96.204, 63.370],
    ["M9", 96.204, 69.370],
    ["M9", 86.204, 57.370],
    ["M9", 86.204, 63.370],
    ["M9", 86.204, 69.370],
    ["M9", 96.204, 137.370],
    ["M9", 96.204, 143.370],
    ["M9", 96.204, 149.370],
    ["M9", 86.204, 137.370],
    ["M9", 86.204, 143.370],
    ["M9", 86.204, 149.370],
    ["M9", 96.204, 217.370],
    ["M9", 96.204, 223.370],
    ["M9", 96.204, 229.370],
    ["M9", 86.204, 217.370],
    ["M9", 86.204, 223.370],
    ["M9", 86.204, 229.370],
    ["M9", 136.204, 17.370],
    ["M9", 136.204, 23.370],
    ["M9", 136.204, 29.370],
    ["M9", 126.204, 17.370],
    ["M9", 126.204, 23.370],
    ["M9", 126.204, 29.370],
    ["M9", 136.204, 97.370],
    ["M9", 136.204, 103.370],
    ["M9", 136.204, 109.370],
    ["M9", 126.204, 97.370],
    ["M9", 126.204, 103.370],
    ["M9", 126.204, 109.370],
    ["M9", 136.204, 177.370],
    ["M9", 136.204, 183.370],
    ["M9", 136.204, 189.370],
    ["M9", 126.204, 177.370],
    ["M9", 126.204, 183.370],
    ["M9", 126.204, 189.370],
    ["M9", 136.204, 257.370],
    ["M9", 136.204, 263.370],
    ["M9", 136.204, 269.370],
    ["M9", 126.204, 257.370],
    ["M9", 126.204, 263.370],
    ["M9", 126.204, 269.370],
    ["M9", 176.204, 57.370],
    ["M9", 176.204, 63.370],
    ["M9", 176.204, 69.370],
    ["M9", 166.204, 57.370],
    ["M9", 166.204, 63.370],
    ["M9", 166.204, 69.370],
    ["M9", 176.204, 137.370],
    ["M9", 176.204, 143.370],
    ["M9", 176.204, 149.370],
    ["M9", 166.204, 137.370],
    ["M9", 166.204, 143.370],
    ["M9", 166.204, 149.370],
    ["M9", 216.204, 17.370],
    ["M9", 216.204, 23.370],
    ["M9", 216.204, 29.370],
    ["M9", 206.204, 17.370],
    ["M9", 206.204, 23.370],
    ["M9", 206.204, 29.370],
    ["M9", 216.204, 97.370],
    ["M9", 216.204, 103.370],
    ["M9", 216.204, 109.370],
    ["M9", 206.204, 97.370],
    ["M9", 206.204, 103.370],
    ["M9", 206.204, 109.370],
    ["M9", 256.204, 57.370],
    ["M9", 256.204, 63.370],
    ["M9", 256.204, 69.370],
    ["M9", 246.204, 57.370],
    ["M9", 246.204, 63.370],
    ["M9", 246.204, 69.370],
    ["M9", 256.204, 137.370],
    ["M9", 256.204, 143.370],
    ["M9", 256.204, 149.370],
    ["M9", 246.204, 137.370],
    ["M9", 246.204, 143.370],
    ["M9", 246.204, 149.370],
]
