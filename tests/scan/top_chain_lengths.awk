# Top chain lengths from the top and lane chain lists

# Split INSTANCE/PORT[INDEX] into its parts
function pin_parts(pin, parts) {
    if (!match(pin, /^[^ \/]+\/[^ \/\[]+\[[0-9]+\]$/)) return 0
    parts["instance"] = substr(pin, 1, index(pin, "/") - 1)
    parts["port"] = substr(pin, index(pin, "/") + 1, index(pin, "[") - index(pin, "/") - 1)
    parts["index"] = substr(pin, index(pin, "[") + 1, length(pin) - index(pin, "[") - 1) + 0
    return 1
}

function complain(message) {
    printf "%s\n", message > "/dev/stderr"
    failed = 1
}

# Check a chain's count against its flops
function close_chain() {
    if (chain != "" && members != count) {
        complain(sprintf("%s chain %s lists %d flops, not %d", list, chain, members, count))
    }
    chain = ""
}

BEGIN {
    if (ARGC != 3) {
        print "give the lane chain list, then the top chain list" > "/dev/stderr"
        usage_failed = 1
        exit 1
    }
}

FNR == 1 {
    close_chain()
    list = FILENAME == ARGV[1] ? "lane" : "top"
}

# Chain header with its flops below
/^chain [0-9]+ [A-Za-z0-9_]+ [0-9]+$/ {
    close_chain()
    chain = $2
    count = $4
    members = 0
    if (list == "lane") {
        if (chain in lane_length) complain(sprintf("lane chain %s is listed twice", chain))
        lane_length[chain] = count
    } else {
        if (chain in own_flops) complain(sprintf("top chain %s lists its own flops twice", chain))
        own_flops[chain] = count
        top_length[chain] += count
    }
    next
}

/^  [^ ]+$/ && chain != "" {
    members++
    next
}

# A lane chain run between two top ports
/^chain [0-9]+ [^ ]+ to [^ ]+$/ && list == "top" {
    close_chain()
    if (!pin_parts($3, entry) || !pin_parts($5, leaving)) {
        complain(sprintf("top line %d names no lane pins: %s", FNR, $0))
        next
    }
    if (entry["instance"] != leaving["instance"] || entry["index"] != leaving["index"] || entry["port"] != "scan_in" || leaving["port"] != "scan_out") {
        complain(sprintf("top chain %s does not enter and leave one lane chain: %s", $2, $0))
        next
    }
    segment = entry["instance"] " " entry["index"]
    if (segment in segment_chain) {
        complain(sprintf("%s chain %d is on top chains %s and %s", entry["instance"], entry["index"], segment_chain[segment], $2))
    }
    segment_chain[segment] = $2
    lanes[entry["instance"]] = 1
    top_segments[$2] = top_segments[$2] " " entry["index"]
    if (!($2 in top_length)) top_length[$2] = 0
    next
}

{
    complain(sprintf("%s line %d not understood: %s", list, FNR, $0))
}

END {
    if (usage_failed) exit 1
    close_chain()
    if (chains < 1 || lane_chains < 1 || lane_count < 1) {
        print "number of chains, lane chains or lanes not given" > "/dev/stderr"
        exit 1
    }

    # Every lane chain once in the lane list
    for (number = 0; number < lane_chains; number++) {
        if (!(number in lane_length)) complain(sprintf("lane chain %d is missing from the lane list", number))
    }
    for (name in lane_length) {
        if (name + 0 >= lane_chains) complain(sprintf("lane chain %s is beyond the lane's %d ports", name, lane_chains))
    }

    # Every chain of every lane on one top chain
    found = 0
    for (name in lanes) {
        found++
        for (number = 0; number < lane_chains; number++) {
            if (!((name " " number) in segment_chain)) complain(sprintf("%s chain %d is on no top chain", name, number))
        }
    }
    if (found != lane_count) complain(sprintf("the top list runs chains through %d lanes, not %d", found, lane_count))

    # Add each top chain's lane segments to its own flops
    for (name in top_length) {
        if (name + 0 >= chains) complain(sprintf("top chain %s is beyond the %d ports", name, chains))
        segments = split(top_segments[name], lane_index, " ")
        for (number = 1; number <= segments; number++) {
            if (lane_index[number] in lane_length) {
                top_length[name] += lane_length[lane_index[number]]
            } else {
                complain(sprintf("top chain %s runs through lane chain %s, which has no length", name, lane_index[number]))
            }
        }
    }
    for (number = 0; number < chains; number++) {
        if (!(number in top_length)) complain(sprintf("top chain %d is missing", number))
    }
    if (failed) exit 1

    # Print the plusargs, with wrong_chain one flop too long
    for (number = 0; number < chains; number++) {
        flops = top_length[number] + (wrong_chain != "" && number == wrong_chain + 0 ? 1 : 0)
        printf "+chain_length_%d=%d\n", number, flops
    }
}
