# M8 and M9 carry only the supply mesh, and the drop analysis stops on a layer
# without resistance; the values are those of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
