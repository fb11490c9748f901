# Repair settings of laypnr for the stages after placement. Setup repair goes
# by the worst end and takes back all it did when that end can't be mended;
# the scan_en tree is dont_touch, so its ends would stop it. close_reachable
# has it close the other ends as well.
set_opt_config -close_reachable 1
