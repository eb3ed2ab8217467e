# Chain lengths from the stitched chain list

# Check a chain's count against its flops
function close_chain() {
    if (chain != "" && members != listed[chain]) {
        printf "chain %s lists %d flops, not %d\n", chain, members, listed[chain] > "/dev/stderr"
        failed = 1
    }
}

# Chain header and flop lines, nothing else
/^chain [0-9]+ [A-Za-z0-9_]+ [0-9]+$/ {
    close_chain()
    chain = $2
    members = 0
    if (chain in listed) {
        printf "chain %s is listed twice\n", chain > "/dev/stderr"
        failed = 1
    }
    listed[chain] = $4
    next
}

/^  [^ ]+$/ && chain != "" {
    members++
    next
}

{
    printf "line %d not understood: %s\n", NR, $0 > "/dev/stderr"
    failed = 1
}

END {
    close_chain()
    if (chains < 1) {
        print "number of chains not given" > "/dev/stderr"
        exit 1
    }
    for (name in listed) {
        if (name + 0 >= chains) {
            printf "chain %s is beyond the %d ports\n", name, chains > "/dev/stderr"
            failed = 1
        }
    }
    for (number = 0; number < chains; number++) {
        if (!(number in listed)) {
            printf "chain %d is missing\n", number > "/dev/stderr"
            failed = 1
        }
    }
    if (failed) exit 1

    # Print the plusargs, with wrong_chain one flop too long
    for (number = 0; number < chains; number++) {
        flops = listed[number] + (wrong_chain != "" && number == wrong_chain + 0 ? 1 : 0)
        printf "+chain_length_%d=%d\n", number, flops
    }
}
