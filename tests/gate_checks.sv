// Clock gates added for power, checked against the loads of the registers
// behind them. Each gate must be open in exactly the cycles in which release
// 2.2's RTL loads those registers, so the load conditions are written here
// as they stand there, not taken from the gates' enables.

module remap_gate_checks #(
  parameter int DEPTH = 7
) (
  input logic             clk,
  input logic             scan_en,
  input logic             push,
  input logic             pop,
  input logic [2:0]       count,
  input logic [DEPTH-1:1] gate_enable
);

  longint loads [DEPTH];

  always @(posedge clk) begin
    if (!scan_en) begin
      for (int e = 1; e < DEPTH; e++) begin
        logic load;

        load = (push && (pop ? (count == 3'(e + 1)) : (count == 3'(e)))) || (pop && (count > 3'(e + 1)));
        assert (load === gate_enable[e])
          else $error("output queue entry %0d: load %b with its clock gate enable at %b", e, load, gate_enable[e]);
        if (load) loads[e]++;
      end
    end
  end

  final begin
    for (int e = 1; e < DEPTH; e++) $display("gate checks: output queue entry %0d loaded %0d times", e, loads[e]);
  end

endmodule

module input_gate_checks (
  input logic       clk,
  input logic       scan_en,
  input logic       pixel_push,
  input logic       pixel_write,
  input logic       coef_push,
  input logic       coef_write,
  input logic [1:0] pixel_enable,
  input logic [1:0] coef_enable
);

  longint pixel_loads [2];
  longint coef_loads [2];

  always @(posedge clk) begin
    if (!scan_en) begin
      for (int entry = 0; entry < 2; entry++) begin
        logic pixel_load;
        logic coef_load;

        pixel_load = pixel_push && pixel_write == 1'(entry);
        coef_load  = coef_push && coef_write == 1'(entry);
        assert (pixel_load === pixel_enable[entry])
          else $error("pixel queue entry %0d: load %b with its clock gate enable at %b", entry, pixel_load,
                      pixel_enable[entry]);
        assert (coef_load === coef_enable[entry])
          else $error("coefficient queue entry %0d: load %b with its clock gate enable at %b", entry, coef_load,
                      coef_enable[entry]);
        if (pixel_load) pixel_loads[entry]++;
        if (coef_load) coef_loads[entry]++;
      end
    end
  end

  final begin
    for (int entry = 0; entry < 2; entry++)
      $display("gate checks: pixel queue entry %0d loaded %0d times, coefficient queue entry %0d loaded %0d times",
               entry, pixel_loads[entry], entry, coef_loads[entry]);
  end

endmodule

bind pcc_remap remap_gate_checks u_gate_checks (
  .clk         (clk),
  .scan_en     (scan_en),
  .push        (push),
  .pop         (pop),
  .count       (count),
  .gate_enable ({entries[6].body.u_gate.enable, entries[5].body.u_gate.enable, entries[4].body.u_gate.enable,
                 entries[3].body.u_gate.enable, entries[2].body.u_gate.enable, entries[1].body.u_gate.enable})
);

bind pcc_input input_gate_checks u_gate_checks (
  .clk          (clk),
  .scan_en      (scan_en),
  .pixel_push   (push),
  .pixel_write  (pixel_write),
  .coef_push    (coef_push),
  .coef_write   (coef_write),
  .pixel_enable ({pixel_entries[1].u_gate.enable, pixel_entries[0].u_gate.enable}),
  .coef_enable  ({coef_entries[1].u_gate.enable, coef_entries[0].u_gate.enable})
);
