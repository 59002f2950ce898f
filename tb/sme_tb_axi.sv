// Sataran-SME AXI read memory model

module sme_tb_axi (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import sme_ref_pkg::*;
  import sme_tb_pkg::*;

  // one accepted burst
  typedef struct {
    logic [47:0] addr;
    int          beats;
    int          sent;
    bit          stale;
    longint      ready_cycle;
  } burst_t;

  burst_t      queue[16][$];
  int          current = -1;
  bit          ar_taken = 0;
  bit          r_taken = 0;
  bit          ar_held = 0;
  logic [59:0] ar_last = '0;
  longint      reset_cycles = 0;
  bit          reset_held = 0;
  int          beats_returned = 0;
  int          bursts_accepted = 0;

  function automatic logic [255:0] beat_data(logic [47:0] addr, bit junk);
    logic [255:0] d;
    for (int i = 0; i < 8; i++)
      d[32*i +: 32] = host_dword(addr + 48'(4 * i)) ^ (junk ? 32'hA5A5_5A5A : 32'h0);
    return d;
  endfunction

  // Offer the head beat of the chosen ID, or pick an ID whose burst is due
  function automatic void choose_beat();
    int ready_ids[$];
    if ($realtime >= env.r_hold_from_ns && $realtime < env.r_hold_until_ns) begin
      rvalid = 0;
      return;
    end
    if (current < 0) begin
      for (int id = 0; id < 16; id++)
        if (queue[id].size() > 0 && queue[id][0].ready_cycle <= env.core_cycle)
          ready_ids.push_back(id);
      if (ready_ids.size() > 0)
        current = ready_ids[env.rand_gen.range(0, ready_ids.size() - 1)];
    end
    rvalid = 0;
    if (current < 0 || !env.rand_gen.chance(env.r_valid_percent))
      return;
    begin
      burst_t b = queue[current][0];
      logic [47:0] beat = b.addr + 48'(32 * b.sent);
      bit error = env.is_error_beat(beat) && !b.stale;
      rvalid = 1;
      rid = 4'(current);
      rlast = b.sent == b.beats - 1;
      rresp = error ? 2'b10 : 2'b00;
      rdata = beat_data(beat, b.stale || error);
    end
  endfunction

  // Find the write whose host range holds this address
  function automatic bench_cmd write_at(logic [47:0] address);
    foreach (env.cmds[i])
      if (address >= env.cmds[i].addr && address < env.cmds[i].addr + 48'(env.cmds[i].count))
        return env.cmds[i];
    return null;
  endfunction

  // A burst reads one chunk, or its part on one side of a 4 KiB boundary, and whole beats past the end
  function automatic void check_read_range(logic [47:0] address, int beats);
    bench_cmd c = write_at(address);
    int offset;
    int chunk_end;
    if (c == null) begin
      env.error($sformatf("AXI burst at %012h reads no write's data", address));
      return;
    end
    offset = int'(address - c.addr);
    chunk_end = (offset / 1024 + 1) * 1024;
    if (chunk_end > int'(c.count))
      chunk_end = int'(c.count);
    if (offset % 1024 != 0 && address[11:0] != 0)
      env.error($sformatf("AXI burst at %012h starts at offset %0d of write %0d, inside a chunk", address, offset,
                          c.id));
    else if (offset + 32 * beats > (chunk_end + 31) / 32 * 32)
      env.error($sformatf("AXI burst at %012h of %0d beats reads past byte %0d of write %0d", address, beats,
                          chunk_end, c.id));
    else
      env.note_check("AXI burst within its chunk");
  endfunction

  // Count each read of a chunk's start, and refuse a read of a write that has completed
  function automatic void record_read(logic [47:0] address);
    bench_cmd c = write_at(address);
    int offset;
    if (c == null)
      return;
    offset = int'(address - c.addr);
    if (offset % 1024 == 0)
      c.chunk_reads[offset / 1024]++;
    if (env.late_read_check && c.completed)
      env.error($sformatf("AXI read at %012h, offset %0d of write %0d, after the write completed", address, offset,
                          c.id));
    else if (env.late_read_check)
      env.note_check("no read of a completed write");
  endfunction

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    while (env == null)
      #1;
    forever begin
      @(posedge core_clk);
      #(env.drive_ns);

      // count the edges since the core reset pin fell, since a reset takes hold at the third
      if (!rst_core_n)
        reset_cycles++;
      else
        reset_cycles = 0;

      // power-on reset forgets every read
      if (!rst_core_n && !rst_ring_n) begin
        foreach (queue[id])
          queue[id].delete();
        current = -1;
        ar_taken = 0;
        r_taken = 0;
      end

      // the read data beat taken at this edge
      if (r_taken) begin
        if (queue[current][0].stale == 0 && env.is_error_beat(queue[current][0].addr + 48'(32 * queue[current][0].sent)))
          env.axi_error_beats_sent++;
        queue[current][0].sent++;
        beats_returned++;
        if (queue[current][0].sent == queue[current][0].beats) begin
          void'(queue[current].pop_front());
          current = -1;
        end
        r_taken = 0;
        rvalid = 0;
      end

      // the address taken at this edge
      if (ar_taken) begin
        burst_t b;
        b.addr = ar_last[47:0];
        b.beats = int'(ar_last[59:52]) + 1;
        b.sent = 0;
        b.stale = 0;
        b.ready_cycle = env.core_cycle + env.rand_gen.range(env.axi_latency_min, env.axi_latency_max);
        queue[ar_last[51:48]].push_back(b);
        bursts_accepted++;
        ar_taken = 0;
      end

      // a core reset alone leaves the reads owed, and their data must never be used
      if (!rst_core_n && rst_ring_n)
        foreach (queue[id])
          foreach (queue[id][k])
            queue[id][k].stale = 1;

      arready = env.rand_gen.chance(env.ar_ready_percent) && reset_held;
      if (!rvalid)
        choose_beat();

      #(env.sample_ns - env.drive_ns);

      // The ports are undefined until the reset has held for three edges after power-up.
      if (reset_cycles > 2)
        reset_held = 1;

      // address channel checks
      if (arvalid === 1'b1 && reset_held) begin
        if (araddr[4:0] != 0)
          env.error($sformatf("AXI address %012h is not 32-byte aligned", araddr));
        if (arlen > 31)
          env.error($sformatf("AXI burst of %0d beats is longer than a chunk", arlen + 1));
        if ((araddr & 48'hFFF) + 48'((arlen + 1) * 32) > 48'h1000)
          env.error($sformatf("AXI burst at %012h of %0d beats crosses 4 KiB", araddr, arlen + 1));
        if (ar_held && ar_last != {arlen, arid, araddr})
          env.error("AXI address changed while waiting for arready");
        if (!ar_held) begin
          check_read_range(araddr, int'(arlen) + 1);
          record_read(araddr);
        end
        if (reset_cycles > 2 && !ar_held)
          env.error("axi_arvalid rose during the core reset");
        ar_last = {arlen, arid, araddr};
        ar_held = !arready;
        if (arready)
          ar_taken = 1;
      end else begin
        if (ar_held && rst_core_n)
          env.error("axi_arvalid fell before arready took the address");
        ar_held = ar_held && !rst_core_n;
      end

      if (rvalid && rready === 1'b1 && reset_held) begin
        if (reset_cycles > 2)
          env.error("axi_rready high during the core reset");
        r_taken = 1;
      end
    end
  end

endmodule
