# FLOORPLAN
# The lane rows set the die's height, and lanes and composer alone leave it
# at an aspect of about 1.45. Both strips widen alike to 1.54, inside the
# 1.52 to 1.68 of the plan.
export FLOORPLAN_TOP_ASPECT = 1.54

# FINISH
# 6 x 4 mW a lane; 2 x 4, 5 and 2.5 mW in the composer
export PARTITION_SRAM_MW = hamal_lane 24 hamal_composer 15.5
