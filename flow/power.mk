# Power by group, unit and register group
# Reads the sign-off's per-instance power and the workload's activity of a
# run, with the final netlist of the layout that the run judged.
POWER_RUN ?= $(BUILD)/signoff/ncic
POWER_NETLIST ?= $(FLOW_DIR)/10_final.v
.PHONY: power-groups
power-groups:
	python3 flow/power_groups.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) --groups 40 \
	    | tee $(BUILD)/power_groups.txt
