# Layer and wire RC for estimates, the platform's with the clock wire set to M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate of 51 ohm/um is a lower-layer figure. The tree routes on M4 and M5
# (about 20 ohm/um), so the builder and the repair before routing take M5.
set_wire_rc -clock -layer M5
