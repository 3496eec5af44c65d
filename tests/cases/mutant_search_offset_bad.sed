# det_sync.sv, search state: max_offset takes the offset of every decision instead of the
# offset of the period's maximum. The earlier bad mutant, max_value updated in every cycle of
# the search, changes nothing once the search state's gate opens only at its decisions.
s/^            max_offset <= max_offset_next;/            max_offset <= offset;/
