# The ring pins moved from the west edge to the south edge beside the sample pins.
set pin_groups [lreplace $pin_groups 8 8 south]
