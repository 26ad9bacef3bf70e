# drop_scan_out NETLIST COPY writes a copy of NETLIST in which scan_out is an
# inner wire. The port list may hold scan_out anywhere: synthesis writes it
# last, the layout tools in name order.
drop_scan_out() {
    perl -0pe 's{(module\s+\w+\s*\()(.*?)(\)\s*;)}{my ($head, $list, $tail) = ($1, $2, $3); $list =~ s/\bscan_out\s*,\s*|\s*,\s*scan_out\b//; "$head$list$tail"}se;
        s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;/wire $1scan_out;/' "$1" > "$2"
    if grep -qE '^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;' "$2" \
        || perl -0ne 'exit(/module\s+\w+\s*\((.*?)\)\s*;/s && $1 =~ /\bscan_out\b/ ? 0 : 1)' "$2"; then
        echo "scan_out is still a port of $2" >&2
        return 1
    fi
}
