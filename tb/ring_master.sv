// ============================================================================
// ring_master.sv : register ring driver and forwarding checker
// ============================================================================
module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  import lbm_bench_pkg::*;

  // Cycles after a reset edge in which the synchronizer may or may not have
  // acted, so the output is not judged there.
  localparam int SYNC_WINDOW = 4;

  localparam int MODE_NORMAL     = 0;
  localparam int MODE_SUPPRESSED = 1;
  localparam int MODE_AMBIGUOUS  = 2;

  typedef struct {
    bit         frame;
    logic [7:0] data;
    bit         last;
    int         id;
    int         position;
    logic [7:0] hop;
    logic [7:0] command;
  } item_t;

  item_t      queue [$];
  item_t      previous;
  item_t      driven;
  ring_result_t    building;
  bit         enabled      = 0;
  int         next_id      = 0;
  int         mode         = MODE_NORMAL;
  bit         all_match    = 1;
  bit         all_zero     = 1;
  int         since_fall   = 1000;
  int         since_rise   = 1000;
  logic       rst_n_before = 1;
  longint     cycles       = 0;
  logic [7:0] frame_hop    = '0;
  logic [7:0] frame_cmd    = '0;
  int         position     = 0;

  initial begin
    in_data  = '0;
    in_frame = 0;
    previous = '{frame: 0, data: '0, last: 0, id: -1, position: 0, hop: '0, command: '0};
    building = '{id: -1, forwarded: 0, value: '0, captured: 0, commit_time: 0};
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Callers only queue a request and wait for its result. The frame itself is
  // built by the clocked process, which keeps the callers small.
  typedef struct {
    int          hop;
    bit          write;
    int          address;
    logic [39:0] data;
    int          data_bytes;
    int          cut;
    int          gap;
  } request_t;

  request_t     requests [$];
  ring_result_t finished [int];
  int           requested = 0;
  int           finished_id = -1;

  task automatic access(input int hop, input bit write, input int address, input logic [39:0] data,
                        input int data_bytes, input int cut, input int gap, output ring_result_t result);
    int id;
    id = requested++;
    requests.push_back('{hop: hop, write: write, address: address, data: data, data_bytes: data_bytes,
                         cut: cut, gap: gap});
    wait (finished_id >= id);
    result = finished[id];
    finished.delete(id);
  endtask

  task automatic write_register(input int address, input logic [39:0] value, output ring_result_t result);
    access(0, 1, address, value, register_width(address), -1, 1, result);
  endtask

  task automatic read_register(input int address, output logic [39:0] value, output ring_result_t result);
    access(0, 0, address, (address == REG_STEP_CYCLES) ? READ_FILLER : '0, register_width(address), -1, 1, result);
    value = result.value;
    if (result.captured != register_width(address) && result.forwarded)
      fail($sformatf("ring read of register %0d returned %0d of %0d bytes", address, result.captured,
                     register_width(address)));
  endtask

  function automatic void expand(request_t request);
    logic [7:0] bytes [$];
    item_t      item;
    int         id;
    id = next_id++;
    bytes.push_back(8'(request.hop));
    bytes.push_back({request.write, 3'b000, 4'(request.address)});
    for (int i = 0; i < request.data_bytes; i++)
      bytes.push_back((i < 5) ? request.data[8*i +: 8] : 8'(random32()));
    if (request.cut >= 0)
      while (bytes.size() > request.cut) void'(bytes.pop_back());
    for (int i = 0; i < bytes.size(); i++) begin
      item = '{frame: 1, data: bytes[i], last: (i == bytes.size() - 1), id: id,
               position: 0, hop: '0, command: '0};
      queue.push_back(item);
    end
    for (int i = 0; i < request.gap; i++) begin
      item = '{frame: 0, data: '0, last: 0, id: -1, position: 0, hop: '0, command: '0};
      queue.push_back(item);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Forwarding model
  // --------------------------------------------------------------------------
  function automatic logic [7:0] forwarded_byte(item_t item, output bit replaced);
    replaced = 0;
    if (item.position == 0) return (item.data == 0) ? 8'hff : item.data - 8'd1;
    if (item.position == 1) return item.data;
    if (item.hop == 0 && !item.command[7] && item.position - 2 < register_width(int'(item.command[3:0]))) begin
      replaced = 1;
      return '0;
    end
    return item.data;
  endfunction

  task automatic finish_frame();
    if (mode == MODE_AMBIGUOUS) begin
      if (!all_match && !all_zero)
        fail($sformatf("ring frame %0d after a reset was forwarded in part", building.id));
    building.forwarded = all_match && !all_zero;
    end else begin
      building.forwarded = (mode == MODE_NORMAL);
    end
    building.commit_time = $realtime + 2.5;
    finished[building.id] = building;
    finished_id = building.id;
  endtask

  // Judges the output for the byte driven one cycle earlier
  task automatic check_output();
    logic [7:0] expected;
    bit         replaced;
    bit         match;
    bit         zero;
    bit         must_be_zero;
    bit         uncertain;

    must_be_zero = !ring_rst_n && since_fall > SYNC_WINDOW;
    uncertain    = !ring_rst_n || since_rise <= SYNC_WINDOW;
    zero         = out_frame === 1'b0 && out_data === 8'h00;

    if (!previous.frame) begin
      if ((must_be_zero || !uncertain) && !zero)
        fail($sformatf("ring_out %0d/%h in an idle cycle", out_frame, out_data));
      return;
    end

    expected = forwarded_byte(previous, replaced);
    match    = out_frame === 1'b1 && (replaced || out_data === expected);
    if (replaced && out_frame === 1'b1) begin
      building.value[8*building.captured +: 8] = out_data;
      building.captured++;
    end

    if (must_be_zero) begin
      if (!zero) fail($sformatf("ring_out %0d/%h while the ring side is in reset", out_frame, out_data));
    end else if (mode == MODE_AMBIGUOUS) begin
      all_match = all_match && match;
      all_zero  = all_zero && zero;
    end else if (!uncertain) begin
      if (mode == MODE_NORMAL && !match)
        fail($sformatf("ring byte %0d of frame %0d: out %0d/%h, expected 1/%h one cycle after the input",
                       previous.position, previous.id, out_frame, out_data, expected));
      if (mode == MODE_SUPPRESSED && !zero)
        fail($sformatf("ring byte %0d of frame %0d forwarded after a reset cut it: %0d/%h",
                       previous.position, previous.id, out_frame, out_data));
    end

    if (previous.last) finish_frame();
  endtask

  always @(negedge ring_clk) begin
    cycles++;
    since_fall   = (rst_n_before && !ring_rst_n) ? 0 : since_fall + 1;
    since_rise   = (!rst_n_before && ring_rst_n) ? 0 : since_rise + 1;
    rst_n_before = ring_rst_n;

    // A reset that falls inside a frame cuts it
    if (!ring_rst_n && previous.frame && !previous.last && mode != MODE_SUPPRESSED) begin
      mode = MODE_SUPPRESSED;
    end

    if (enabled) check_output();
    else if (previous.frame && previous.last) finish_frame();

    if (queue.size() == 0 && requests.size() > 0) expand(requests.pop_front());
    if (queue.size() > 0) driven = queue.pop_front();
    else driven = '{frame: 0, data: '0, last: 0, id: -1, position: 0, hop: '0, command: '0};

    if (driven.frame) begin
      if (!previous.frame || previous.id != driven.id) begin
        position  = 0;
        frame_hop = driven.data;
        frame_cmd = '0;
        all_match = 1;
        all_zero  = 1;
        building  = '{id: driven.id, forwarded: 0, value: '0, captured: 0, commit_time: 0};
        if (!ring_rst_n) mode = MODE_SUPPRESSED;
        else if (since_rise <= SYNC_WINDOW) mode = MODE_AMBIGUOUS;
        else mode = MODE_NORMAL;
      end else begin
        position++;
      end
      if (position == 1) frame_cmd = driven.data;
      driven.position = position;
      driven.hop      = frame_hop;
      driven.command  = (position == 1) ? driven.data : frame_cmd;
    end

    in_frame = driven.frame;
    in_data  = driven.data;
    previous = driven;
  end

endmodule
