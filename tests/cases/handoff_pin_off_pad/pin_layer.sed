# ==============================================================================
# pin_layer.sed
# First bond-pad pin moved down to TopMetal1
# ==============================================================================

0,/LAYER TopMetal2 ;/s/LAYER TopMetal2 ;/LAYER TopMetal1 ;/
