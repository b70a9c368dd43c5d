# runners of the project's own checks, at most four threads each
CHECK_THREADS := 4

# flat timing: scripts/flat_timing.tcl, one session a mode and corner
FLAT_RUN = $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# four-state run of the RTL top: tools/xprop.sh BUILD_DIR [RTL_DIR]
XPROP_RUN = bash tools/xprop.sh
