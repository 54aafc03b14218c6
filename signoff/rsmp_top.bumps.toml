# Written by flow/rsmp_top/power_sources.tcl (make pdn LEVEL=rsmp_top) as
# build/rsmp_top/bumps.toml and kept here unchanged, so that sign-off reads it
# without a build; make signoff-top fails where the two differ.

# ---------------------------------------------------------------
# bumps.toml                   Bump feed points of the top grid
# ---------------------------------------------------------------

# 40 bumps at a 40 um pitch, 16 um pads, feed points on M9
#   VDD 13.056 23.370
#   VSS 13.056 63.370
#   VDD 13.056 103.370
#   VSS 13.056 143.370
#   VDD 13.056 183.370
#   VSS 13.056 223.370
#   VDD 13.056 263.370
#   VSS 53.056 23.370
#   VDD 53.056 63.370
#   VSS 53.056 103.370
#   VDD 53.056 143.370
#   VSS 53.056 183.370
#   VDD 53.056 223.370
#   VSS 53.056 263.370
#   VDD 93.056 23.370
#   VSS 93.056 63.370
#   VDD 93.056 103.370
#   VSS 93.056 143.370
#   VDD 93.056 183.370
#   VSS 93.056 223.370
#   VDD 93.056 263.370
#   VSS 133.056 23.370
#   VDD 133.056 63.370
#   VSS 133.056 103.370
#   VDD 133.056 143.370
#   VSS 133.056 183.370
#   VDD 133.056 223.370
#   VSS 133.056 263.370
#   VDD 173.056 23.370
#   VSS 173.056 63.370
#   VDD 173.056 103.370
#   VSS 173.056 143.370
#   VSS 213.056 23.370
#   VDD 213.056 63.370
#   VSS 213.056 103.370
#   VDD 213.056 143.370
#   VDD 253.056 23.370
#   VSS 253.056 63.370
#   VDD 253.056 103.370
#   VSS 253.056 143.370

[power]
sources.VDD = [
    ["M9", 20.556, 17.370],
    ["M9", 20.556, 23.370],
    ["M9", 20.556, 29.370],
    ["M9", 10.556, 17.370],
    ["M9", 10.556, 23.370],
    ["M9", 10.556, 29.370],
    ["M9", 20.556, 97.370],
    ["M9", 20.556, 103.370],
    ["M9", 20.556, 109.370],
    ["M9", 10.556, 97.370],
    ["M9", 10.556, 103.370],
    ["M9", 10.556, 109.370],
    ["M9", 20.556, 177.370],
    ["M9", 20.556, 183.370],
    ["M9", 20.556, 189.370],
    ["M9", 10.556, 177.370],
    ["M9", 10.556, 183.370],
    ["M9", 10.556, 189.370],
    ["M9", 20.556, 257.370],
    ["M9", 20.556, 263.370],
    ["M9", 20.556, 269.370],
    ["M9", 10.556, 257.370],
    ["M9", 10.556, 263.370],
    ["M9", 10.556, 269.370],
    ["M9", 60.556, 57.370],
    ["M9", 60.556, 63.370],
    ["M9", 60.556, 69.370],
    ["M9", 50.556, 57.370],
    ["M9", 50.556, 63.370],
    ["M9", 50.556, 69.370],
    ["M9", 60.556, 137.370],
    ["M9", 60.556, 143.370],
    ["M9", 60.556, 149.370],
    ["M9", 50.556, 137.370],
    ["M9", 50.556, 143.370],
    ["M9", 50.556, 149.370],
    ["M9", 60.556, 217.370],
    ["M9", 60.556, 223.370],
    ["M9", 60.556, 229.370],
    ["M9", 50.556, 217.370],
    ["M9", 50.556, 223.370],
    ["M9", 50.556, 229.370],
    ["M9", 100.556, 17.370],
    ["M9", 100.556, 23.370],
    ["M9", 100.556, 29.370],
    ["M9", 90.556, 17.370],
    ["M9", 90.556, 23.370],
    ["M9", 90.556, 29.370],
    ["M9", 100.556, 97.370],
    ["M9", 100.556, 103.370],
    ["M9", 100.556, 109.370],
    ["M9", 90.556, 97.370],
    ["M9", 90.556, 103.370],
    ["M9", 90.556, 109.370],
    ["M9", 100.556, 177.370],
    ["M9", 100.556, 183.370],
    ["M9", 100.556, 189.370],
    ["M9", 90.556, 177.370],
    ["M9", 90.556, 183.370],
    ["M9", 90.556, 189.370],
    ["M9", 100.556, 257.370],
    ["M9", 100.556, 263.370],
    ["M9", 100.556, 269.370],
    ["M9", 90.556, 257.370],
    ["M9", 90.556, 263.370],
    ["M9", 90.556, 269.370],
    ["M9", 140.556, 57.370],
    ["M9", 140.556, 63.370],
    ["M9", 140.556, 69.370],
    ["M9", 130.556, 57.370],
    ["M9", 130.556, 63.370],
    ["M9", 130.556, 69.370],
    ["M9", 140.556, 137.370],
    ["M9", 140.556, 143.370],
    ["M9", 140.556, 149.370],
    ["M9", 130.556, 137.370],
    ["M9", 130.556, 143.370],
    ["M9", 130.556, 149.370],
    ["M9", 140.556, 217.370],
    ["M9", 140.556, 223.370],
    ["M9", 140.556, 229.370],
    ["M9", 130.556, 217.370],
    ["M9", 130.556, 223.370],
    ["M9", 130.556, 229.370],
    ["M9", 180.556, 17.370],
    ["M9", 180.556, 23.370],
    ["M9", 180.556, 29.370],
    ["M9", 170.556, 17.370],
    ["M9", 170.556, 23.370],
    ["M9", 170.556, 29.370],
    ["M9", 180.556, 97.370],
    ["M9", 180.556, 103.370],
    ["M9", 180.556, 109.370],
    ["M9", 170.556, 97.370],
    ["M9", 170.556, 103.370],
    ["M9", 170.556, 109.370],
    ["M9", 220.556, 57.370],
    ["M9", 220.556, 63.370],
    ["M9", 220.556, 69.370],
    ["M9", 210.556, 57.370],
    ["M9", 210.556, 63.370],
    ["M9", 210.556, 69.370],
    ["M9", 220.556, 137.370],
    ["M9", 220.556, 143.370],
    ["M9", 220.556, 149.370],
    ["M9", 210.556, 137.370],
    ["M9", 210.556, 143.370],
    ["M9", 210.556, 149.370],
    ["M9", 260.556, 17.370],
    ["M9", 260.556, 23.370],
    ["M9", 260.556, 29.370],
    ["M9", 250.556, 17.370],
    ["M9", 250.556, 23.370],
    ["M9", 250.556, 29.370],
    ["M9", 260.556, 97.370],
    ["M9", 260.556, 103.370],
    ["M9", 260.556, 109.370],
    ["M9", 250.556, 97.370],
    ["M9", 250.556, 103.370],
    ["M9", 250.556, 109.370],
]
sources.VSS = [
    ["M9", 15.556, 57.370],
    ["M9", 15.556, 63.370],
    ["M9", 15.556, 69.370],
    ["M9", 5.556, 57.370],
    ["M9", 5.556, 63.370],
    ["M9", 5.556, 69.370],
    ["M9", 15.556, 137.370],
    ["M9", 15.556, 143.370],
    ["M9", 15.556, 149.370],
    ["M9", 5.556, 137.370],
    ["M9", 5.556, 143.370],
    ["M9", 5.556, 149.370],
    ["M9", 15.556, 217.370],
    ["M9", 15.556, 223.370],
    ["M9", 15.556, 229.370],
    ["M9", 5.556, 217.370],
    ["M9", 5.556, 223.370],
    ["M9", 5.556, 229.370],
    ["M9", 55.556, 17.370],
    ["M9", 55.556, 23.370],
    ["M9", 55.556, 29.370],
    ["M9", 45.556, 17.370],
    ["M9", 45.556, 23.370],
    ["M9", 45.556, 29.370],
    ["M9", 55.556, 97.370],
    ["M9", 55.556, 103.370],
    ["M9", 55.556, 109.370],
    ["M9", 45.556, 97.370],
    ["M9", 45.556, 103.370],
    ["M9", 45.556, 109.370],
    ["M9", 55.556, 177.370],
    ["M9", 55.556, 183.370],
    ["M9", 55.556, 189.370],
    ["M9", 45.556, 177.370],
    ["M9", 45.556, 183.370],
    ["M9", 45.556, 189.370],
    ["M9", 55.556, 257.370],
    ["M9", 55.556, 263.370],
    ["M9", 55.556, 269.370],
    ["M9", 45.556, 257.370],
    ["M9", 45.556, 263.370],
    ["M9", 45.556, 269.370],
    ["M9", 95.556, 57.370],
    ["M9", 95.556, 63.370],
    ["M9", 95.556, 69.370],
    ["M9", 85.556, 57.370],
    ["M9", 85.556, 63.370],
    ["M9", 85.556, 69.370],
    ["M9", 95.556, 137.370],
    ["M9", 95.556, 143.370],
    ["M9", 95.556, 149.370],
    ["M9", 85.556, 137.370],
    ["M9", 85.556, 143.370],
    ["M9", 85.556, 149.370],
    ["M9", 95.556, 217.370],
    ["M9", 95.556, 223.370],
    ["M9", 95.556, 229.370],
    ["M9", 85.556, 217.370],
    ["M9", 85.556, 223.370],
    ["M9", 85.556, 229.370],
    ["M9", 135.556, 17.370],
    ["M9", 135.556, 23.370],
    ["M9", 135.556, 29.370],
    ["M9", 125.556, 17.370],
    ["M9", 125.556, 23.370],
    ["M9", 125.556, 29.370],
    ["M9", 135.556, 97.370],
    ["M9", 135.556, 103.370],
    ["M9", 135.556, 109.370],
    ["M9", 125.556, 97.370],
    ["M9", 125.556, 103.370],
    ["M9", 125.556, 109.370],
    ["M9", 135.556, 177.370],
    ["M9", 135.556, 183.370],
    ["M9", 135.556, 189.370],
    ["M9", 125.556, 177.370],
    ["M9", 125.556, 183.370],
    ["M9", 125.556, 189.370],
    ["M9", 135.556, 257.370],
    ["M9", 135.556, 263.370],
    ["M9", 135.556, 269.370],
    ["M9", 125.556, 257.370],
    ["M9", 125.556, 263.370],
    ["M9", 125.556, 269.370],
    ["M9", 175.556, 57.370],
    ["M9", 175.556, 63.370],
    ["M9", 175.556, 69.370],
    ["M9", 165.556, 57.370],
    ["M9", 165.556, 63.370],
    ["M9", 165.556, 69.370],
    ["M9", 175.556, 137.370],
    ["M9", 175.556, 143.370],
    ["M9", 175.556, 149.370],
    ["M9", 165.556, 137.370],
    ["M9", 165.556, 143.370],
    ["M9", 165.556, 149.370],
    ["M9", 215.556, 17.370],
    ["M9", 215.556, 23.370],
    ["M9", 215.556, 29.370],
    ["M9", 205.556, 17.370],
    ["M9", 205.556, 23.370],
    ["M9", 205.556, 29.370],
    ["M9", 215.556, 97.370],
    ["M9", 215.556, 103.370],
    ["M9", 215.556, 109.370],
    ["M9", 205.556, 97.370],
    ["M9", 205.556, 103.370],
    ["M9", 205.556, 109.370],
    ["M9", 255.556, 57.370],
    ["M9", 255.556, 63.370],
    ["M9", 255.556, 69.370],
    ["M9", 245.556, 57.370],
    ["M9", 245.556, 63.370],
    ["M9", 245.556, 69.370],
    ["M9", 255.556, 137.370],
    ["M9", 255.556, 143.370],
    ["M9", 255.556, 149.370],
    ["M9", 245.556, 137.370],
    ["M9", 245.556, 143.370],
    ["M9", 245.556, 149.370],
]
