// High in the first state of a proof only.
module initial_state (
  output first
);
  assign first = $initstate;
endmodule
