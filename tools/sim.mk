# four-state simulation from an unknown start, for the reset check: {files}
# is replaced by a file list and {top} by the bench
SIM_FOUR_STATE = poppy sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 2
