set tmu_pipe_mode func
source [file join [file dirname [info script]] tmu_pipe.sdc]
