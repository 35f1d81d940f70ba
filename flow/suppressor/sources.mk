# RTL of the top level; the lane and the frontend are black boxes, known by
# their views, so neither their sources nor the frontend's port stub are read
SUPPRESSOR_SOURCES ?= $(addprefix $(PROJECT_DIR)/rtl/, \
                        suppressor.sv sample_capture.sv lane_distribute.sv lane_merge.sv \
                        apb_registers.sv frontend_bridge.sv config_crossing.sv \
                        clock_gate.sv sync_cell.sv reset_sync.sv)
