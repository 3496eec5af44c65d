# det_sync.sv:283, max_value updated in every cycle of the search, so that it is cleared
# before the decision at the end of each period
/^      if (restart) begin/i\
      if (!restart && state == SEARCH) max_value <= period_end ? '0 : max_next;
