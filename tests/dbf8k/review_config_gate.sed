s/(|frame_start\[RESULT_STAGE-2:2\])/(|frame_start[RESULT_STAGE-3:2])/
