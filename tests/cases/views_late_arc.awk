# Timing model with the late clock-to-output rise of one egress bit 100 ps longer

/^    pin\(/ { target = ($0 ~ /pin\("out_data\[5\]"\)/) }
target && /timing\(\)/ { early = 0 }
target && /sdf_cond/ { early = 1 }
target && !early && /cell_rise\(/ { rise = 1 }
rise && /"/ {
    rest = $0
    out = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 100)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = out rest
}
rise && /\);/ { rise = 0 }
{ print }
