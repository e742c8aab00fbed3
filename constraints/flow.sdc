# Flow constraints: functional mode with scan_en free

source [file join $::env(RGR_CONSTRAINTS) func.sdc]

# The flow times scan_en at the core clock instead of holding it low. Held low, it gets no port
# buffer and no repair, and its unbuffered slew (over 100 ns across 13,000 scan enables) then
# reaches the macro enables that it gates. Sign-off holds it low by case analysis in the functional
# mode and times it in the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en switches at the shift clock, at each boundary between shift and capture, and sign-off
# times it in the shift mode, whose 10 ns period less the 4 ns input delay leaves 6 ns. At the core
# period its tree of 13,000 loads cannot meet what the port budget leaves, and repair would spend
# itself there, so the flow bounds it by the shift budget. Its hold check stays.
set_max_delay 6000 -from [get_ports scan_en]
