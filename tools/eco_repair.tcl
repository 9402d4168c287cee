# laypnr stops a repair where it judges more slack not worth the area, at about 3% of area for 1% of
# the period. The patch is a few thousand cells in a routed block with room to spare, so the period
# is priced higher.
set_opt_config -area_per_period 20
