# simulator of the project's checks: Poppy, four-state, specify blocks off
SIMULATE = poppy sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top}

# the bench on a netlist from a random two-state start, since from X a data register without
# reset can hold a control output unknown where the RTL has none
SIMULATE_RANDOM_START = poppy sim --threads $(CHECK_THREADS) -nospecify --two-state=random:1 \
  --two-state-module $(TOP) -f {files} --top {top}
