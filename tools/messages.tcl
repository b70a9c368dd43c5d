# laypnr messages that the flow stops on, as patterns for regexp -line

# read_sdc: a name that matches no object
set ::messages(unmatched_name) {^.*STA-0366.*$|^.*not found.*$}

# link_design -hier: a lane instance whose pins the lane's netlist lacks
set ::messages(link_mismatch) {^.*(STA-0200|STA-0201|not found|is not a port).*$}

# check_setup: the head of the list of unconstrained endpoints, an item of it (the name captured), and any
# other finding
set ::messages(unconstrained_list) {^Warning: There (are|is) \d+ unconstrained endpoints?\.$}
set ::messages(unconstrained_item) {^  (\S+)$}
set ::messages(setup_finding) {^Warning: There (are|is) \d+ .*$|^.*generated clock.*$}
