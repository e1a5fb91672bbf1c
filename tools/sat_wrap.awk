# Verdict of the saturation bound testbench from Poppy's log, with the exit status given as status

function close_step() {
    if (step != "" && fired != expected) {
        printf "SATWRAP FAIL: step %s fired %d times, expected %d\n", step, fired, expected
        failures++
    }
    step = ""
}

/^SATWRAP STEP / {
    close_step()
    step = $3
    expected = $5 + 0
    fired = 0
    steps++
    next
}

/^SATWRAP END/ {
    close_step()
    ended = 1
    next
}

# Poppy prints "ERROR: FILE:LINE: MESSAGE" for every $error and goes on, so the assertion's messages
# are counted in the window of each step line.
/^ERROR: .*: saturation count over its bound$/ {
    total++
    if (step == "") {
        print "SATWRAP FAIL: assertion fired outside a step: " $0
        failures++
    } else {
        fired++
    }
    next
}

/^SATWRAP FAIL/ {
    print
    failures++
    next
}

/^(ERROR|FATAL)/ || /: error: / {
    print "SATWRAP FAIL: " $0
    failures++
    next
}

END {
    if (!ended) {
        print "SATWRAP FAIL: the testbench did not reach its end"
        failures++
    }
    # Poppy exits 1 at the end when any $error was printed.
    if (status != (total > 0 ? 1 : 0)) {
        printf "SATWRAP FAIL: simulator exit status %d with %d assertion messages\n", status, total
        failures++
    }
    if (failures > 0 || steps == 0) {
        exit 1
    }
    printf "SATWRAP PASS: %d steps, the saturation count bound flagged %d times and only where expected\n", steps, total
}
