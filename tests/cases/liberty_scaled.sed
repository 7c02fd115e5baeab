# Three faults of a timing model

# Scale the setup arc of core0_req_valid by ten, by moving every decimal point one place right
/pin("core0_req_valid")/,/ pin("/ {
    /timing_type : setup_rising/,/^      }/ s/\([0-9]\)\.\([0-9]\)/\1\2./g
}

# Shorten the clock-to-output arcs of core0_rsp_valid to a tenth, by moving each decimal point left
/pin("core0_rsp_valid")/,/ pin("/ {
    /cell_rise\|cell_fall/,/);/ s/\([",]\)\([0-9]\)\./\10.\2/g
}

# Take out the pin of core_irq
/^    pin("core_irq")/,/^    }/d
