# FLOORPLAN
# The composer's netlist is the 8-walker one. Its height follows the
# derivative's lower lane rows and its width keeps 56%, so its west edge holds
# the map inputs at three tracks apart in a band about 20 um shorter.
