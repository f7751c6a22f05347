# laypnr runs the scripts on a saved layout, because only it reads its own
# database.

LAYOUT_SCRIPT = taskset -c $(FLOW_CPUS) $(LAYPNR) -exit
