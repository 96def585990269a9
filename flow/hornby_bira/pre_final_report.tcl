# Layer resistance above M7

# Give M8 and M9 the extraction rules' resistance, because the platform
# leaves them at zero and the drop analysis stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
