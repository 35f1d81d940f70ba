# RTL of the lane partition, package first
LANE_TOP_ONLY = suppressor sample_capture lane_distribute lane_merge \
                apb_registers frontend_bridge config_crossing frontend
LANE_SOURCES ?= $(wildcard $(PROJECT_DIR)/rtl/lane_pkg.sv) \
                $(filter-out $(addprefix $(PROJECT_DIR)/rtl/,$(addsuffix .sv,lane_pkg $(LANE_TOP_ONLY))), \
                             $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
