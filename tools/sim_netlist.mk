# netlist simulation from an unknown start, with the kit's cell models and no
# delays; {files} is replaced by a file list and {top} by the bench
SIM_NETLIST = poppy sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 2

# the same, writing the activity (SAIF) of the nets in {scope} from time
# {from}, in ps, to the end of the run
SIM_ACTIVITY = $(SIM_NETLIST) --activity {activity} --activity-scope {scope} --activity-from {from}
