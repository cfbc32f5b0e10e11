rtl/common/ec_sync.sv
rtl/common/ec_reset_sync.sv
rtl/top/ec_top_resets.sv
rtl/top/ec_top_cfg_port.sv
rtl/top/ec_top_cfg_bus.sv
rtl/top/ec_top_config.sv
tests/unit/top/ec_top_config_tb.sv
