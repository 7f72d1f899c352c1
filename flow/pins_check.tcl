# Pin placement and its check on a database before pin placement
# The self-test of the pin check runs this with a faulty pin list in
# PIN_PLACEMENT_FILE, and the check must stop it.
read_db $::env(DB_FILE)
source [file join [file dirname [info script]] pins.tcl]
