# Keep points of the release 1.1 patch: the net with the 1.0 function, then the net with the 1.1 function
trace_pipeline.drop_cancels_1_0 trace_pipeline.drop_cancels
