module request_registers (
  input logic        gold_request_valid,
  input logic        gold_read_request_valid,
  input logic        gold_write_request_valid,
  input logic [45:0] gold_request,
  input logic [45:0] mutant_request,
  input logic [45:0] gold_read_request,
  input logic [45:0] mutant_read_request,
  input logic [45:0] gold_write_request,
  input logic [45:0] mutant_write_request,
  input logic [91:0] gold_read_match_request,
  input logic [91:0] mutant_read_match_request,
  input logic [91:0] gold_write_match_request,
  input logic [91:0] mutant_write_match_request,
  input logic [31:0] gold_request_slot,
  input logic [31:0] mutant_request_slot,
  input logic [31:0] gold_read_request_slot,
  input logic [31:0] mutant_read_request_slot,
  input logic [31:0] gold_write_request_slot,
  input logic [31:0] mutant_write_request_slot,
  input logic        gold_request_epoch,
  input logic        mutant_request_epoch,
  input logic        gold_request_stale,
  input logic        mutant_request_stale,
  input logic [6:0]  gold_u_deadline__first,
  input logic [6:0]  mutant_u_deadline__first,
  input logic [6:0]  gold_u_deadline__second,
  input logic [6:0]  mutant_u_deadline__second,
  input logic [6:0]  gold_u_deadline__last,
  input logic [6:0]  mutant_u_deadline__last,
  input logic [6:0]  gold_u_deadline__held,
  input logic [6:0]  mutant_u_deadline__held,
  input logic        gold_u_deadline__first_ready,
  input logic        mutant_u_deadline__first_ready,
  input logic        gold_u_deadline__second_ready,
  input logic        mutant_u_deadline__second_ready,
  input logic        gold_u_deadline__last_ready,
  input logic        mutant_u_deadline__last_ready,
  input logic        gold_u_deadline__held_ready,
  input logic        mutant_u_deadline__held_ready,
  input logic        gold_u_deadline__oldest_write,
  input logic        mutant_u_deadline__oldest_write,
  input logic [1:0]  gold_u_deadline__first_rank,
  input logic [1:0]  gold_u_deadline__second_rank,
  input logic [1:0]  gold_u_deadline__last_rank,
  input logic [1:0]  gold_u_deadline__held_rank
);
  // mutant 95 loads the request registers at every edge of the queue clock. They must agree
  // whenever a request is in them, and the deadline stages that copy the request's rank, bank
  // and direction at every edge must agree whenever the stage is valid (bit 6, rank in bit 5)
  logic any_stage;

  function automatic logic [1:0] rank_of(input logic [6:0] stage);
    rank_of = {stage[6] & stage[5], stage[6] & ~stage[5]};
  endfunction

  // the match copies are read only for rank, bank and row (bits 44:22 of each request). Their other
  // bits are unread, so synthesis keeps them in the gold copy as held registers and drops them from
  // the mutated one
  function automatic logic [45:0] row_address(input logic [91:0] copies);
    row_address = {copies[90:68], copies[44:22]};
  endfunction

  // the core's own request register is read for all but its column and ID (bits 21:4)
  function automatic logic [27:0] core_fields(input logic [45:0] request);
    core_fields = {request[45:22], request[3:0]};
  endfunction

  assign any_stage = gold_u_deadline__first[6] | gold_u_deadline__second[6] | gold_u_deadline__last[6]
                   | gold_u_deadline__held[6];

  always @* begin
    assert (gold_read_request_valid == gold_request_valid);
    assert (gold_write_request_valid == gold_request_valid);
    assert (gold_u_deadline__first_rank == rank_of(gold_u_deadline__first));
    assert (gold_u_deadline__second_rank == rank_of(gold_u_deadline__second));
    assert (gold_u_deadline__last_rank == rank_of(gold_u_deadline__last));
    assert (gold_u_deadline__held_rank == rank_of(gold_u_deadline__held));

    if (gold_request_valid) begin
      assert (core_fields(gold_request) == core_fields(mutant_request));
      assert (gold_read_request == mutant_read_request);
      assert (gold_write_request == mutant_write_request);
      assert (row_address(gold_read_match_request) == row_address(mutant_read_match_request));
      assert (row_address(gold_write_match_request) == row_address(mutant_write_match_request));
      assert (gold_request_slot == mutant_request_slot);
      assert (gold_read_request_slot == mutant_read_request_slot);
      assert (gold_write_request_slot == mutant_write_request_slot);
      assert (gold_request_epoch == mutant_request_epoch);
      assert (gold_request_stale == mutant_request_stale);
    end

    assert (gold_u_deadline__first[6] == mutant_u_deadline__first[6]);
    assert (gold_u_deadline__second[6] == mutant_u_deadline__second[6]);
    assert (gold_u_deadline__last[6] == mutant_u_deadline__last[6]);
    assert (gold_u_deadline__held[6] == mutant_u_deadline__held[6]);
    if (gold_u_deadline__first[6]) begin
      assert (gold_u_deadline__first == mutant_u_deadline__first);
      assert (gold_u_deadline__first_ready == mutant_u_deadline__first_ready);
    end
    if (gold_u_deadline__second[6]) begin
      assert (gold_u_deadline__second == mutant_u_deadline__second);
      assert (gold_u_deadline__second_ready == mutant_u_deadline__second_ready);
    end
    if (gold_u_deadline__last[6]) begin
      assert (gold_u_deadline__last == mutant_u_deadline__last);
      assert (gold_u_deadline__last_ready == mutant_u_deadline__last_ready);
    end
    if (gold_u_deadline__held[6]) begin
      assert (gold_u_deadline__held == mutant_u_deadline__held);
      assert (gold_u_deadline__held_ready == mutant_u_deadline__held_ready);
    end
    if (any_stage) begin
      assert (gold_u_deadline__oldest_write == mutant_u_deadline__oldest_write);
    end
  end
endmodule
