# CROSSTALK REPAIR OFF AT THE TOP
# The layout tool's own repair puts a repeater halfway along every long cap_out wire, over the
# partitions where the top has no rows, and legalization then moves it into the spine. No limit
# of the project asks for crosstalk repair, and with it off no slew, capacitance or fanout miss
# remains. The setting is kept in the database.
set_signoff_parts -noise_cures 0
