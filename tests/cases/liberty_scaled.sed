# Two faults of a timing model

# Scale the setup arc of core0_req_valid by ten, by moving every decimal point one place right
/pin("core0_req_valid")/,/ pin("/ {
    /timing_type : setup_rising/,/^      }/ s/\([0-9]\)\.\([0-9]\)/\1\2./g
}

# Take out the pin of core_irq
/^    pin("core_irq")/,/^    }/d
