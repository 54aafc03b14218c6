# ---------------------------------------------------------------
# settings.tcl                 Top-level settings by stage
# ---------------------------------------------------------------

set design_name          rsmp_top

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

set macro_names          {fakeram_256x64 fakeregfile_32x46}
set blackbox_modules     {rsmp_plane}

# The front end elaborates the partition's body before it drops it, so the
# partition's macros must be known as well
set blackbox_macro_names {fakeregfile_64x64}
