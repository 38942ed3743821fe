# Every input's minimum delay 60 ps before the clock, which no model may need
s/^set_input_delay 0\.0000 \(.*\) -min /set_input_delay -60.0000 \1 -min /
