# det_sync.sv:270, max_offset updated in every cycle of the search instead of at each decision
/^            max_offset <= max_offset_next;/d
/^      if (restart) begin/i\
      if (!restart && state == SEARCH) max_offset <= max_offset_next;
