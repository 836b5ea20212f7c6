source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire figure is far above M5's, where the tree is routed
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops the drop analysis, so use the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
