s/config_load_enable <= (in_valid \& (in_user\[1\] | in_user\[0\])) | (|frame_start\[RESULT_STAGE-2:2\]);/config_load_enable <= 1'b1;/
