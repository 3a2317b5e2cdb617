# Read the netlist with supplies back in netgen

set cells [readnet spice $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
readnet verilog $env(VIEWS_DIR)/ncic_pg.v $cells

# List the block's ports
# The SRAMs stay placeholders with the pins that the netlist uses.
ports "$cells ncic"
