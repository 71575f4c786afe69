set tmu_pipe_mode shift
source [file join [file dirname [info script]] tmu_pipe.sdc]
