# Noise figures that laypnr prints for reset nets after its repairs

# Command that reads the figures of stages $(2) from the logs in folder $(1) into $(3). It ends
# with 2 where a log is missing, unfinished or holds a warning that it cannot read.
stage_noise_figures = python3 tools/stage_noise.py $(1) $(3) $(2)
