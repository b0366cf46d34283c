// Arbiter grant invariant, reversed

module grant_check (
  input logic grant_valid,
  input logic grant_write
);

  always_comb begin
    grant_write_valid : assert (!grant_valid || grant_write);
  end

endmodule

bind pex_arbiter grant_check u_grant_check (
  .grant_valid (grant_valid),
  .grant_write (grant_write)
);
