# Command lines of the simulator (poppy) and the router (laypnr) for the own checks

POPPY ?= poppy
CHECK_THREADS ?= 4

# two-state build of a gate netlist, every register from a random value
CHECK_VERILATE = $(POPPY) verilate --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-assign unique --x-initial unique

# four-state run of the RTL, cells by their kit models without delays
CHECK_SIM = $(POPPY) sim -nospecify --threads $(CHECK_THREADS)

# the router's session for one check script
CHECK_PNR = $(LAYPNR) -no_init -no_splash -exit -threads $(CHECK_THREADS)
