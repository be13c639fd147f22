# Lane routing settings

export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 40
