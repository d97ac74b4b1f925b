# INPUTS
kohala_tsg_NETLIST ?= $(BUILD)/kohala_tsg/synth/kohala_tsg.v
kohala_tsg_SDC ?= constraints/kohala_tsg_func.sdc
kohala_tsg_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/$(SRAM).lef $(BUILD)/tsg_source/abstract/tsg_source.lef
kohala_tsg_LIBS = $(SLOW_LIBS) $(BUILD)/tsg_source/abstract/tsg_source_slow.lib

# FLOORPLAN
# The outline arithmetic is in the specification's Floorplan section.
kohala_tsg_PARTITION_MASTER = tsg_source
kohala_tsg_MARGIN = 18
kohala_tsg_PARTITION_GAP = 10
kohala_tsg_CORE_MARGIN = 2.88 3.78
kohala_tsg_UTILIZATION = 50
kohala_tsg_ARM_GROWTH = 1.05
kohala_tsg_UTILIZATION_RANGE = 45 55
# Release 1.1's outline stays: the software trigger's gates fit in the same arm.
kohala_tsg_ARM_ROWS = 60
kohala_tsg_SIGNAL_LAYERS = Metal2-TopMetal1
kohala_tsg_WEST_PINS = clk_* rst_* trig_start* apb_* scan_*
kohala_tsg_EAST_PINS = dac_*
kohala_tsg_SOUTH_PINS = cap_in*
kohala_tsg_NORTH_PINS = cap_out*
kohala_tsg_PIN_REACH = 0

# CAPTURE REGISTERS
kohala_tsg_CAPTURE_IN = u_cap_stage1.*
kohala_tsg_CAPTURE_OUT = u_cap_stage2.*
kohala_tsg_CAPTURE_ROWS = 4
kohala_tsg_CAPTURE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
kohala_tsg_CAPTURE_BUFFER_RC = 0.2

# PLACEMENT REGIONS (instance name patterns)
kohala_tsg_REGION_ROOM = 1.8
kohala_tsg_REGION_LEAST = 20
kohala_tsg_REGION_ARM_WEST = u_bridge_apb.* u_bridge_main.* trig_q* trig_phase*
kohala_tsg_REGION_ARM_EAST = u_output.*

# POWER GRID
kohala_tsg_RAIL_WIDTH = 0.44
kohala_tsg_TOPMETAL1_WIDTH = 2.2
kohala_tsg_TOPMETAL1_PITCH = 60.0
kohala_tsg_TOPMETAL2_WIDTH = 6.0
kohala_tsg_TOPMETAL2_PITCH = 60.0
kohala_tsg_SUPPLY_LAYERS = Metal1 TopMetal1 TopMetal2

# PLACEMENT
kohala_tsg_PLACE_DENSITY = 0.6
kohala_tsg_KEEP_RESIZE = 0
kohala_tsg_ROUTING_ADJUSTMENT = Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# SPARE CELLS
# The same cluster and pitch at both levels; the bound is the checks' largest distance from a logic site.
kohala_tsg_SPARE_CELLS = $(SPARE_CELLS)
kohala_tsg_SPARE_TIE = $(SPARE_TIE)
kohala_tsg_SPARE_TIE_FANOUT = $(SPARE_TIE_FANOUT)
kohala_tsg_SPARE_PITCH = $(SPARE_PITCH)
kohala_tsg_SPARE_REACH = $(SPARE_REACH)

# RESET AND SCAN ENABLE TREES
kohala_tsg_TREE_RESET_PIN = RESET_B
kohala_tsg_TREE_PORTS = scan_en
kohala_tsg_TREE_LEAF_BUFFER = sg13g2_buf_2
kohala_tsg_TREE_BUFFER = sg13g2_buf_8
kohala_tsg_TREE_FANOUT = 8

# SCAN
kohala_tsg_SCAN_CHAINS = clk_main clk_main clk_apb clk_cap
kohala_tsg_SCAN_FIRST_PORT = 16
kohala_tsg_SCAN_SYNC_REGEXP = ^(.*)\.(?:meta|sync)_q

# CORNERS
kohala_tsg_SLOW_LIBS = $(SLOW_LIBS) $(BUILD)/tsg_source/abstract/tsg_source_slow.lib
kohala_tsg_FAST_LIBS = $(FAST_LIBS) $(BUILD)/tsg_source/abstract/tsg_source_fast.lib

# CLOCK TREE
kohala_tsg_CTS_CLUSTER_SIZE = 8
kohala_tsg_CTS_MAX_SKEW = 0.15
kohala_tsg_CTS_ROOT_BUFFER = sg13g2_buf_16
kohala_tsg_PARTITION_CLOCK_BUFFER = sg13g2_buf_4
kohala_tsg_PARTITION_CLOCK_BUFFERS = 2
kohala_tsg_OUTPUT_REGISTERS = u_output.*
kohala_tsg_OUTPUT_CLOCK_BUFFER = sg13g2_buf_2
kohala_tsg_OUTPUT_CLOCK_BUFFERS = 3
kohala_tsg_SETUP_MARGIN = 0.1
kohala_tsg_HOLD_MARGIN = 0.1

# ROUTING
# The capture wires cross a partition from their pins to the arm, so their buffers drive loads near
# the kit's limit.
kohala_tsg_CAP_MARGIN = 15
kohala_tsg_ANTENNA_DIODE = sg13g2_antennanp
kohala_tsg_ANTENNA_MARGIN = 10

# FINISH
kohala_tsg_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# PICTURES
kohala_tsg_PICTURE_WIDTH = 1600
