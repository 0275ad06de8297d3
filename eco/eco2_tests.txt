# Base run, and the run of this revision that takes its place
+test=loop,timestep +test=loop,timestep,tu_hold
