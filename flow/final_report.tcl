# The platform gives M8 and M9 no resistance, and the drop analysis stops on the grid's top straps
# (PSM-0021). The values are the wire resistances of the platform's extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3
