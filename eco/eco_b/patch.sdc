# the change sits between registers within the admission cycle; a tight bound makes synthesis map it for speed
set_max_delay 60 -from [all_inputs] -to [all_outputs]
