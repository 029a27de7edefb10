`verilator_config
lint_off -file "*/platforms/asap7/*"
