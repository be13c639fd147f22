# Top finishing settings

export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(WORK_HOME)/../cib_lane/final/cib_lane.gds
