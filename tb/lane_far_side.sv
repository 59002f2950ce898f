// Lane bench far side: expander and target

`timescale 1ns/1ps

module lane_far_side (
  input  logic        lane_clk,
  input  logic        rx_clk,
  input  logic        link_up,
  input  logic [35:0] tx_data,
  output logic [35:0] rx_data
);

  import sme_ref_pkg::*;

  localparam int S_IDLE = 0;
  localparam int S_ANSWER = 1;
  localparam int S_CONNECTED = 2;
  // dwords from the lane's EOAF to the answer
  localparam int ANSWER_DWORDS = 4;

  // settings, written by the bench
  bit          enabled = 0;
  bit          verbose = 0;
  logic [63:0] address = TARGET_SAS_BASE;
  int          rejects = 0;
  bit          hold_answer = 0;
  int          credit_at_open = 1;
  int          credit_dwords = 0;
  bit          done_at_open = 0;
  real         ack_delay_ns = 20.0;
  bit          frames_wait_for_sof = 0;
  ssp_frame    outgoing[$];

  // link state
  int          state = S_IDLE;
  int          answer_countdown = 0;
  int          credit_countdown = 0;
  int          rrdys_owed = 0;
  int          credit = 0;
  bit          done_sent = 0;
  bit          done_received = 0;
  bit          close_sent = 0;
  bit          close_received = 0;
  bit          break_owed = 0;
  bit          lane_sof_seen = 0;
  dword_q_t    sending;
  int          align_gap = 0;
  dword_t      answers[$];
  real         answer_due[$];
  int          far_awaiting = 0;

  // receive state
  bit          in_frame = 0;
  bit          address_frame = 0;
  logic [31:0] words[$];

  // records for the bench
  int          errors = 0;
  int          connections = 0;
  int          lane_frames = 0;
  int          lane_breaks = 0;
  real         done_sent_ns = 0.0;
  real         far_eof_ns = 0.0;
  real         lane_sof_ns = 0.0;
  real         lane_rrdy_ns = 0.0;

  function automatic void error(string what);
    errors++;
    $display("ERROR %0t: far side: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    if (verbose)
      $display("%0t: far side: %s", $realtime, what);
  endfunction

  function automatic string name(dword_t dw);
    if (is_data(dw))
      return $sformatf("data %08h", dw[31:0]);
    case (dw[23:0])
      P_ALIGN: return "ALIGN";
      P_IDLE: return "IDLE";
      P_SOAF: return "SOAF";
      P_EOAF: return "EOAF";
      P_SOF: return "SOF";
      P_EOF: return "EOF";
      P_RRDY: return "RRDY";
      P_ACK: return "ACK";
      P_NAK: return "NAK";
      P_AIP: return "AIP";
      P_OPEN_ACCEPT: return "OPEN_ACCEPT";
      P_DONE: return "DONE";
      P_CLOSE: return "CLOSE";
      P_BREAK: return "BREAK";
      default: return $sformatf("primitive %06h", dw[23:0]);
    endcase
  endfunction

  // Forget the connection, as after BREAK or a link drop
  function automatic void drop(string why);
    if (state != S_IDLE)
      note($sformatf("connection dropped, %s", why));
    state = S_IDLE;
    credit = 0;
    rrdys_owed = 0;
    far_awaiting = 0;
    answers.delete();
    answer_due.delete();
    sending.delete();
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
  endfunction

  function automatic void connect();
    state = S_CONNECTED;
    connections++;
    credit = 0;
    rrdys_owed = credit_at_open;
    credit_countdown = credit_dwords;
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
    lane_sof_seen = 0;
    note("OPEN_ACCEPT");
  endfunction

  // next dword toward the lane
  function automatic dword_t next_dword();
    real now = $realtime;

    // clock compensation, inside frames too
    align_gap++;
    if (align_gap >= 500) begin
      align_gap = 0;
      return prim(P_ALIGN);
    end

    if (!link_up) begin
      drop("link down");
      break_owed = 0;
      return prim(P_IDLE);
    end

    if (sending.size() > 0) begin
      dword_t dw = sending.pop_front();
      if (sending.size() == 0)
        far_eof_ns = now;
      return dw;
    end

    if (break_owed) begin
      break_owed = 0;
      note("BREAK reply");
      return prim(P_BREAK);
    end

    // answer an OPEN
    if (state == S_ANSWER) begin
      if (answer_countdown > 0 || hold_answer) begin
        answer_countdown--;
        return prim(P_IDLE);
      end
      if (rejects > 0) begin
        rejects--;
        state = S_IDLE;
        note("OPEN_REJECT (RETRY)");
        return prim(P_REJ_RETRY);
      end
      connect();
      return prim(P_OPEN_ACCEPT);
    end

    if (state != S_CONNECTED)
      return prim(P_IDLE);

    if (answers.size() > 0 && answer_due[0] <= now) begin
      void'(answer_due.pop_front());
      return answers.pop_front();
    end

    if (rrdys_owed > 0) begin
      if (credit_countdown > 0)
        credit_countdown--;
      else begin
        rrdys_owed--;
        return prim(P_RRDY);
      end
    end

    if (outgoing.size() > 0 && credit > 0 && !done_sent && (!frames_wait_for_sof || lane_sof_seen)) begin
      ssp_frame frame = outgoing.pop_front();
      note($sformatf("sends %s", frame.describe()));
      sending = frame.encode();
      credit--;
      far_awaiting++;
      return sending.pop_front();
    end

    // DONE at once, or once the lane has sent DONE and every frame is answered
    if (!done_sent && rrdys_owed == 0 && outgoing.size() == 0 && far_awaiting == 0 &&
        (done_at_open || (done_received && answers.size() == 0))) begin
      done_sent = 1;
      done_sent_ns = now;
      note("DONE");
      return prim(P_DONE);
    end

    if (done_sent && done_received && !close_sent && answers.size() == 0) begin
      close_sent = 1;
      note("CLOSE");
      if (close_received)
        drop("closed");
      return prim(P_CLOSE);
    end

    return prim(P_IDLE);
  endfunction

  always @(negedge rx_clk)
    if (enabled)
      rx_data = next_dword();

  // a whole frame from the lane
  function automatic void frame_end();
    word_q_t content = descramble(words);
    open_frame request;
    if (address_frame) begin
      request = new();
      if (content.size() != 7 || !crc_good(content) || !request.parse(content[0:5])) begin
        error("malformed address frame");
        return;
      end
      if (request.dst != address)
        error($sformatf("OPEN to %016h", request.dst));
      if (state != S_IDLE) begin
        error("OPEN while a connection or an answer is under way");
        return;
      end
      note("OPEN received");
      state = S_ANSWER;
      answer_countdown = ANSWER_DWORDS;
      return;
    end

    if (state != S_CONNECTED) begin
      error("frame outside a connection");
      return;
    end
    answers.push_back(prim(crc_good(content) ? P_ACK : P_NAK));
    answer_due.push_back($realtime + ack_delay_ns);
    rrdys_owed++;
  endfunction

  // dwords from the lane, sampled between its clock edges
  function automatic void receive(dword_t dw);
    logic [23:0] code = dw[23:0];
    if (!is_data(dw) && !is_known_prim(dw)) begin
      error($sformatf("invalid dword %09h", dw));
      return;
    end
    if (is_prim(dw) && code == P_ALIGN)
      return;

    if (in_frame) begin
      if (is_data(dw)) begin
        words.push_back(dw[31:0]);
        return;
      end
      in_frame = 0;
      if ((!address_frame && code == P_EOF) || (address_frame && code == P_EOAF))
        frame_end();
      else
        error($sformatf("%s inside a frame", name(dw)));
      return;
    end

    if (is_data(dw)) begin
      error("data dword outside a frame");
      return;
    end

    case (code)
      P_IDLE: ;
      P_SOAF: begin
        in_frame = 1;
        address_frame = 1;
        words.delete();
      end
      P_SOF: begin
        in_frame = 1;
        address_frame = 0;
        words.delete();
        lane_frames++;
        lane_sof_ns = $realtime;
        lane_sof_seen = 1;
        if (state != S_CONNECTED)
          error("SOF outside a connection");
      end
      P_RRDY: begin
        lane_rrdy_ns = $realtime;
        if (state == S_CONNECTED)
          credit++;
      end
      P_ACK, P_NAK: begin
        if (state != S_CONNECTED || far_awaiting == 0)
          error($sformatf("%s with no frame awaiting it", name(dw)));
        else
          far_awaiting--;
      end
      P_DONE: begin
        note("DONE received");
        if (state == S_CONNECTED)
          done_received = 1;
      end
      P_CLOSE: begin
        note("CLOSE received");
        if (state == S_CONNECTED) begin
          close_received = 1;
          if (close_sent)
            drop("closed");
        end
      end
      P_BREAK: begin
        lane_breaks++;
        note("BREAK received");
        drop("BREAK");
        break_owed = 1;
      end
      default: error($sformatf("unexpected %s", name(dw)));
    endcase
  endfunction

  always @(negedge lane_clk)
    if (!link_up)
      in_frame = 0;
    else if (enabled)
      receive(tx_data);

  initial
    rx_data = prim(P_IDLE);

endmodule
