  // Keep every event time within 2^34 ticks, as the ingress does, so that
  // the order by the sign of the difference is transitive
  always @* assume (event_time[35:34] == 2'b00 && event_time[71:70] == 2'b00
                    && event_time[107:106] == 2'b00 && event_time[143:142] == 2'b00);
