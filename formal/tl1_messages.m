const
  PORTS: 2;
  QUADS: 2;
  ENTRIES: 2;
  BUFFER: 2;
  BEATS: 2;
  TAG_CLEAR: 1;
  CREDIT_DELAY: 2;
  CORE_PULSE: 4;
  CTRL_PULSE: 4;
  DRAIN_LIMIT: 48;

  -- 0 is the design; each other value restores one broken rule
  fault: 0;

type
  Port: 0..PORTS-1;
  QuadIndex: 0..QUADS-1;
  QuadCount: 0..QUADS;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  BufferIndex: 0..BUFFER-1;
  BufferCount: 0..BUFFER;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;

  Need: enum { hit, wanting, waiting };

  Quad: record
    need: Need;
    entry: Entry;
    seq: 0..QUADS;
    epoch: boolean;
  end;

  MissEntry: record
    valid: boolean;
    sent: boolean;
  end;

  FillBeat: record
    entry: Entry;
    beat: Beat;
  end;

  Access: enum { idle, disable_port, enable_port, invalidate, status_read };

  Machine: record
    -- core reset synchronizer, tag clear and credit issue
    core_pin: 0..CORE_PULSE;
    core_sync: boolean;
    core_hold: boolean;
    core_reset: boolean;
    reset_clear: 0..TAG_CLEAR;
    credit_init: BufferCount;
    core_in_reset: boolean;

    -- admission and quads held by the hub
    ready: array [Port] of boolean;
    last_port: Port;
    count: array [Port] of QuadCount;
    quad: array [Port] of array [QuadIndex] of Quad;
    ret_valid: array [Port] of boolean;
    ret_seq: array [Port] of 0..QUADS;
    ret_epoch: array [Port] of boolean;
    invalidate_seen: boolean;
    invalidating: boolean;
    invalidate_clear: 0..TAG_CLEAR;

    -- miss table, miss port, fill buffer and credits
    miss: array [Entry] of MissEntry;
    alloc_ptr: Entry;
    send_ptr: Entry;
    arrive_ptr: Entry;
    arrive_beat: Beat;
    miss_valid: boolean;
    buffer: array [BufferIndex] of FillBeat;
    buffered: BufferCount;
    read_ptr: BufferIndex;
    credit_due: array [0..CREDIT_DELAY-1] of boolean;
    credit: boolean;

    -- neighbours on the core reset pin
    epoch: boolean;
    held: array [Port] of boolean;
    expected: array [Port] of 0..QUADS+1;
    credits: BufferCount;
    owed: array [Entry] of Entry;
    owed_count: EntryCount;
    owed_beat: Beat;

    -- control domain on the divided clock
    ctrl_edge: boolean;
    ctrl_pin: 0..CTRL_PULSE;
    ctrl_sync: boolean;
    ctrl_hold: boolean;
    ctrl_reset: boolean;
    port_enable: array [Port] of boolean;
    in_reset_copy: boolean;
    invalidate_req: boolean;
    awready: boolean;
    wready: boolean;
    arready: boolean;
    aw_taken: boolean;
    w_taken: boolean;
    bvalid: boolean;
    bokay: boolean;
    rvalid: boolean;
    rokay: boolean;

    -- control master on the control reset pin
    access: Access;
    awvalid: boolean;
    wvalid: boolean;
    arvalid: boolean;
    address_done: boolean;
    w_done: boolean;
    disabled: boolean;
    okay_invalidate: boolean;
  end;

var
  s: Machine;

function Reading(access: Access): boolean;
begin
  return access = status_read;
end;

function Empty(): boolean;
begin
  return forall port: Port do s.count[port] = 0 end
    & forall entry: Entry do !s.miss[entry].valid end
    & s.buffered = 0;
end;

-- the block's side of a core reset: every unit empties and the tag clear starts

procedure ResetCore(var n: Machine);
begin
  for port: Port do
    n.ready[port] := false;
    n.count[port] := 0;
    n.ret_valid[port] := false;
    undefine n.ret_seq[port];
    undefine n.ret_epoch[port];
    undefine n.quad[port];
  end;
  n.invalidate_seen := false;
  n.invalidating := false;
  n.invalidate_clear := 0;
  for entry: Entry do
    n.miss[entry].valid := false;
    undefine n.miss[entry].sent;
  end;
  n.alloc_ptr := 0;
  n.send_ptr := 0;
  n.arrive_ptr := 0;
  n.arrive_beat := 0;
  n.miss_valid := false;
  n.buffered := 0;
  n.read_ptr := 0;
  undefine n.buffer;
  for stage: 0..CREDIT_DELAY-1 do
    n.credit_due[stage] := false;
  end;
  n.credit := false;
  n.reset_clear := TAG_CLEAR;
  n.credit_init := BUFFER;
end;

procedure ResetNeighbours(var n: Machine);
begin
  n.epoch := !n.epoch;
  for port: Port do
    n.held[port] := false;
    n.expected[port] := 0;
  end;
  if fault = 2 then
    n.credits := BUFFER;
  else
    n.credits := 0;
  end;
  n.owed_count := 0;
  n.owed_beat := 0;
  undefine n.owed;
end;

procedure ResetControl(var n: Machine);
begin
  for port: Port do
    n.port_enable[port] := true;
  end;
  n.invalidate_req := false;
  n.awready := false;
  n.wready := false;
  n.arready := false;
  n.aw_taken := false;
  n.w_taken := false;
  n.bvalid := false;
  undefine n.bokay;
  n.rvalid := false;
  undefine n.rokay;
end;

procedure ResetMaster(var n: Machine);
begin
  n.access := idle;
  n.awvalid := false;
  n.wvalid := false;
  n.arvalid := false;
  n.address_done := false;
  n.w_done := false;
  n.disabled := false;
end;

procedure Present(var n: Machine; port: Port);
begin
  n.ret_valid[port] := true;
  n.ret_seq[port] := s.quad[port][0].seq;
  n.ret_epoch[port] := s.quad[port][0].epoch;
  for slot: QuadIndex do
    if slot + 1 < s.count[port] then
      n.quad[port][slot] := s.quad[port][slot + 1];
    else
      undefine n.quad[port][slot];
    end;
  end;
  n.count[port] := s.count[port] - 1;
end;

procedure Cycle(core_pin: boolean; ctrl_pin: boolean; raise: array [Port] of boolean;
                miss: boolean; miss_ready: boolean; fill_valid: boolean;
                start: Access; first: 0..2);
var
  n: Machine;
  request: array [Port] of boolean;
  req_ready: array [Port] of boolean;
  ret: array [Port] of boolean;
  fill_credit: boolean;
  miss_out: boolean;
  bvalid: boolean;
  rvalid: boolean;
  aw_take: boolean;
  w_take: boolean;
  ar_take: boolean;
  accepted: boolean;
  accept_port: Port;
  free_entries: EntryCount;
  in_hub: 0..PORTS * QUADS;
  candidate: array [Port] of boolean;
  chosen: Port;
  entry: Entry;
  index: BufferIndex;
  edge: boolean;
  okay: boolean;
begin
  n := s;

  -- outputs; only the readies are masked by the synchronizer's hold
  for port: Port do
    req_ready[port] := s.ready[port] & !s.core_hold;
    ret[port] := s.ret_valid[port];
    request[port] := s.held[port] | raise[port];
  end;
  fill_credit := s.credit & !s.core_hold;
  miss_out := s.miss_valid;

  -- no input transfer completes while the logic behind its port is in reset
  -- Outputs may still be valid in the first reset cycle. The neighbours are
  -- in reset then and drop them.
  for port: Port do
    assert !(request[port] & req_ready[port] & s.core_reset) "quad accepted while the core logic is in reset";
  end;
  assert !(fill_credit & s.core_reset) "fill credit sent while the core logic is in reset";
  assert !(fill_valid & s.core_reset) "fill beat sent while the core logic is in reset";
  assert !(miss_out & miss_ready & s.core_reset) "miss request sent while the core logic is in reset";

  -- requester: returns in acceptance order, then acceptance
  accepted := false;
  for port: Port do
    if ret[port] & !core_pin then
      assert s.expected[port] > 0 "quad presented to a port with none outstanding";
      assert s.ret_epoch[port] = s.epoch & s.ret_seq[port] = 0 "quad presented out of acceptance order";
      n.expected[port] := s.expected[port] - 1;
    end;
    if request[port] & req_ready[port] then
      accepted := true;
      accept_port := port;
      n.expected[port] := n.expected[port] + 1;
      assert !(s.disabled & port = 0) "quad accepted after its port was disabled";
    end;
    n.held[port] := request[port] & !req_ready[port];
  end;

  -- fill source and miss sink
  if fill_credit & !core_pin then
    assert s.credits < BUFFER "fill credits exceed the fill buffer";
    n.credits := s.credits + 1;
  end;
  if fill_valid then
    n.credits := n.credits - 1;
    if s.owed_beat = BEATS - 1 then
      for slot: Entry do
        if slot + 1 < s.owed_count then
          n.owed[slot] := s.owed[slot + 1];
        end;
      end;
      undefine n.owed[s.owed_count - 1];
      n.owed_count := s.owed_count - 1;
      n.owed_beat := 0;
    else
      n.owed_beat := s.owed_beat + 1;
    end;
  end;
  if miss_out & miss_ready & !core_pin then
    assert s.owed_count < ENTRIES "miss request beyond the miss table";
    n.owed[n.owed_count] := s.send_ptr;
    n.owed_count := n.owed_count + 1;
  end;

  -- core domain
  n.core_sync := core_pin;
  n.core_hold := s.core_sync;
  n.core_reset := s.core_hold;
  n.core_in_reset := s.core_hold | s.core_reset | s.reset_clear > 0;
  edge := s.invalidate_req & !s.invalidate_seen;
  if edge & (s.core_reset | s.core_in_reset) then
    assert fault != 3 | !s.okay_invalidate "invalidate answered OKAY and dropped";
    n.okay_invalidate := false;
  end;

  if s.core_reset then
    ResetCore(n);
  else
    -- presentation of the oldest quad of each port once its line is filled
    for port: Port do
      n.ret_valid[port] := false;
      undefine n.ret_seq[port];
      undefine n.ret_epoch[port];
      if s.count[port] > 0 then
        if s.quad[port][0].need = hit then
          Present(n, port);
        end;
      end;
    end;

    -- fill beats enter the buffer in allocation order
    if fill_valid then
      entry := s.arrive_ptr;
      assert s.owed[0] = entry "fill beat out of allocation order";
      assert s.miss[entry].valid & s.miss[entry].sent "fill beat for no outstanding miss";
      assert s.buffered < BUFFER "fill beat into a full buffer";
      index := (s.read_ptr + s.buffered) % BUFFER;
      n.buffer[index].entry := entry;
      n.buffer[index].beat := s.arrive_beat;
      n.buffered := s.buffered + 1;
      if s.arrive_beat = BEATS - 1 then
        n.arrive_beat := 0;
        n.arrive_ptr := (entry + 1) % ENTRIES;
      else
        n.arrive_beat := s.arrive_beat + 1;
      end;
    end;

    -- fill write of the oldest buffered beat; its credit returns later
    for stage: 1..CREDIT_DELAY-1 do
      n.credit_due[stage - 1] := s.credit_due[stage];
    end;
    n.credit_due[CREDIT_DELAY - 1] := false;
    if s.buffered > 0 then
      index := s.read_ptr;
      entry := s.buffer[index].entry;
      undefine n.buffer[index];
      n.read_ptr := (index + 1) % BUFFER;
      n.buffered := n.buffered - 1;
      n.credit_due[CREDIT_DELAY - 1] := true;
      if s.buffer[index].beat = BEATS - 1 then
        n.miss[entry].valid := false;
        undefine n.miss[entry].sent;
        for port: Port do
          for slot: QuadIndex do
            if slot < n.count[port] then
              if n.quad[port][slot].need = waiting & n.quad[port][slot].entry = entry then
                n.quad[port][slot].need := hit;
                undefine n.quad[port][slot].entry;
              end;
            end;
          end;
        end;
      end;
    end;
    n.credit := s.credit_due[0];
    if s.credit_init > 0 & s.reset_clear = 0 then
      assert !s.credit_due[0] "credit issue meets a returned credit";
      n.credit := true;
      n.credit_init := s.credit_init - 1;
    end;

    -- miss port, registered, in allocation order
    if miss_out & miss_ready then
      n.miss[s.send_ptr].sent := true;
      n.send_ptr := (s.send_ptr + 1) % ENTRIES;
    end;
    n.miss_valid := false;
    if s.miss[n.send_ptr].valid & n.miss[n.send_ptr].valid then
      n.miss_valid := !n.miss[n.send_ptr].sent;
    end;

    -- allocation for the oldest quads that missed
    free_entries := 0;
    for slot: Entry do
      if !s.miss[slot].valid then
        free_entries := free_entries + 1;
      end;
    end;
    for port: Port do
      for slot: QuadIndex do
        if slot < n.count[port] then
          if n.quad[port][slot].need = wanting & free_entries > 0 then
            assert !s.miss[n.alloc_ptr].valid "miss table entry reused while valid";
            n.quad[port][slot].need := waiting;
            n.quad[port][slot].entry := n.alloc_ptr;
            n.miss[n.alloc_ptr].valid := true;
            n.miss[n.alloc_ptr].sent := false;
            n.alloc_ptr := (n.alloc_ptr + 1) % ENTRIES;
            free_entries := free_entries - 1;
          end;
        end;
      end;
    end;

    -- acceptance
    if accepted then
      assert n.count[accept_port] < QUADS "quad accepted beyond the ingress queue";
      alias quad: n.quad[accept_port][n.count[accept_port]] do
        if miss then
          quad.need := wanting;
        else
          quad.need := hit;
        end;
        quad.seq := s.expected[accept_port];
        quad.epoch := s.epoch;
      end;
      n.count[accept_port] := n.count[accept_port] + 1;
    end;

    -- invalidate: acceptance stops until the hub is empty, then the tags clear
    if edge & !s.core_in_reset then
      n.invalidating := true;
      n.okay_invalidate := false;
    end;
    n.invalidate_seen := s.invalidate_req;
    if s.invalidating & Empty() & !accepted then
      n.invalidating := false;
      n.invalidate_clear := TAG_CLEAR;
    end;
    if s.invalidate_clear > 0 then
      n.invalidate_clear := s.invalidate_clear - 1;
    end;
    if s.reset_clear > 0 then
      n.reset_clear := s.reset_clear - 1;
    end;

    -- req_ready for the next cycle, round robin over the requesting ports
    in_hub := 0;
    for port: Port do
      in_hub := in_hub + n.count[port];
    end;
    for port: Port do
      candidate[port] := request[port] & (fault = 4 | s.port_enable[port]) & !s.core_in_reset
        & !n.invalidating & n.invalidate_clear = 0 & !edge
        & n.count[port] < QUADS & in_hub < QUADS;
      n.ready[port] := false;
    end;
    if exists port: Port do candidate[port] end then
      chosen := (s.last_port + 1) % PORTS;
      if !candidate[chosen] then
        chosen := s.last_port;
      end;
      n.ready[chosen] := true;
      n.last_port := chosen;
    end;
  end;

  -- a quad taken by the requester moves every later quad of its port up
  for port: Port do
    if ret[port] & !core_pin then
      for slot: QuadIndex do
        if slot < n.count[port] then
          if n.quad[port][slot].epoch = s.epoch then
            n.quad[port][slot].seq := n.quad[port][slot].seq - 1;
          end;
        end;
      end;
      if n.ret_valid[port] then
        if n.ret_epoch[port] = s.epoch then
          n.ret_seq[port] := n.ret_seq[port] - 1;
        end;
      end;
    end;
  end;

  if core_pin then
    ResetNeighbours(n);
  end;

  -- control domain, at every second core edge
  n.ctrl_edge := !s.ctrl_edge;
  if s.ctrl_edge then
    bvalid := s.bvalid;
    rvalid := s.rvalid;
    aw_take := s.awvalid & s.awready & !s.ctrl_hold;
    w_take := s.wvalid & s.wready & !s.ctrl_hold;
    ar_take := s.arvalid & s.arready & !s.ctrl_hold;
    assert !((aw_take | w_take | ar_take) & s.ctrl_reset)
      "control transfer while the control logic is in reset";

    -- master
    if bvalid & !ctrl_pin then
      assert !Reading(s.access) & s.access != idle & s.address_done & s.w_done "write response without a write";
      assert s.bokay | s.access = invalidate "PORT_ENABLE write answered SLVERR";
      if s.access = disable_port & s.bokay then
        n.disabled := true;
      end;
      n.access := idle;
      n.address_done := false;
      n.w_done := false;
    end;
    if rvalid & !ctrl_pin then
      assert Reading(s.access) & s.address_done "read data without a read";
      assert s.rokay | s.access != status_read "STATUS read answered SLVERR";
      n.access := idle;
      n.address_done := false;
    end;
    if aw_take then
      n.awvalid := false;
      n.address_done := true;
    end;
    if w_take then
      n.wvalid := false;
      n.w_done := true;
    end;
    if ar_take then
      n.arvalid := false;
      n.address_done := true;
    end;
    if s.access = idle & start != idle then
      n.access := start;
      if Reading(start) then
        n.arvalid := true;
      else
        n.awvalid := first != 2;
        n.wvalid := first != 1;
      end;
    end;
    if !Reading(s.access) & s.access != idle then
      if n.address_done & !n.w_done & !n.wvalid then
        n.wvalid := true;
      end;
      if n.w_done & !n.address_done & !n.awvalid then
        n.awvalid := true;
      end;
    end;

    -- slave
    n.ctrl_sync := ctrl_pin;
    n.ctrl_hold := s.ctrl_sync;
    n.ctrl_reset := s.ctrl_hold;
    n.in_reset_copy := s.core_in_reset;
    if s.ctrl_reset then
      ResetControl(n);
    else
      n.invalidate_req := false;
      if bvalid then
        n.bvalid := false;
        undefine n.bokay;
      end;
      if rvalid then
        n.rvalid := false;
        undefine n.rokay;
      end;
      if aw_take then
        n.aw_taken := true;
      end;
      if w_take then
        n.w_taken := true;
      end;
      if ar_take then
        n.rvalid := true;
        n.rokay := s.access = status_read | !s.in_reset_copy;
      end;
      if n.aw_taken & n.w_taken & !n.bvalid then
        okay := s.access = disable_port | s.access = enable_port
                | (s.access = invalidate & !s.in_reset_copy);
        n.bvalid := true;
        n.bokay := okay;
        if okay & s.access = disable_port then
          n.port_enable[0] := false;
        end;
        if okay & s.access = enable_port then
          n.port_enable[0] := true;
          n.disabled := false;
        end;
        if okay & s.access = invalidate then
          n.invalidate_req := true;
          n.okay_invalidate := fault = 3;
        end;
        n.aw_taken := false;
        n.w_taken := false;
      end;
      n.awready := !n.aw_taken & !n.bvalid;
      n.wready := !n.w_taken & !n.bvalid;
      n.arready := !n.rvalid;
    end;
  end;
  if ctrl_pin then
    ResetMaster(n);
  end;

  -- reset pins: asynchronous, held for the stated number of cycles
  if core_pin then
    if s.core_pin < CORE_PULSE then
      n.core_pin := s.core_pin + 1;
    end;
  else
    n.core_pin := 0;
  end;
  if s.ctrl_edge then
    if ctrl_pin then
      if s.ctrl_pin < CTRL_PULSE then
        n.ctrl_pin := s.ctrl_pin + 1;
      end;
    else
      n.ctrl_pin := 0;
    end;
  end;

  s := n;
end;

startstate
begin
  undefine s;
  s.core_pin := 0;
  s.core_sync := false;
  s.core_hold := false;
  s.core_reset := false;
  s.core_in_reset := false;
  s.last_port := 0;
  ResetCore(s);
  s.reset_clear := 0;
  s.credit_init := 0;
  s.epoch := false;
  ResetNeighbours(s);
  s.epoch := false;
  s.credits := BUFFER;
  s.ctrl_edge := false;
  s.ctrl_pin := 0;
  s.ctrl_sync := false;
  s.ctrl_hold := false;
  s.ctrl_reset := false;
  s.in_reset_copy := false;
  ResetControl(s);
  s.awready := true;
  s.wready := true;
  s.arready := true;
  ResetMaster(s);
  s.okay_invalidate := false;
end;

function ShortestPulse(pulse: 0..CORE_PULSE): 0..CORE_PULSE;
begin
  if fault = 1 then
    return pulse - 1;
  end;
  return pulse;
end;

function Control(choice: 0..6): Access;
begin
  switch choice
  case 0: return idle;
  case 1: return disable_port;
  case 2: return enable_port;
  case 3: return status_read;
  else return invalidate;
  endswitch;
end;

-- invalidate writes: address and data together, address first, data first
function Order(choice: 0..6): 0..2;
begin
  if choice >= 5 then
    return choice - 4;
  end;
  return 0;
end;

-- one core cycle; the neighbours choose their inputs, and the control
-- master and the control reset pin act only at control clock edges

ruleset core_pin: boolean; raise0: boolean; raise1: boolean; miss: boolean;
        miss_ready: boolean; fill_valid: boolean do
  rule "cycle"
    !s.ctrl_edge
    & (core_pin | s.core_pin = 0 | s.core_pin >= ShortestPulse(CORE_PULSE))
    & !(raise0 & (s.held[0] | core_pin)) & !(raise1 & (s.held[1] | core_pin))
    & (!miss_ready | (s.miss_valid & !core_pin))
    & (!fill_valid | (s.credits > 0 & s.owed_count > 0 & !core_pin))
    & (!miss | (s.ready[0] & (s.held[0] | raise0)) | (s.ready[1] & (s.held[1] | raise1)))
  ==>
  var raise: array [Port] of boolean;
  begin
    raise[0] := raise0;
    raise[1] := raise1;
    Cycle(core_pin, s.ctrl_pin > 0, raise, miss, miss_ready, fill_valid, idle, 0);
  end;
end;

ruleset core_pin: boolean; ctrl_pin: boolean; raise0: boolean; raise1: boolean; miss: boolean;
        miss_ready: boolean; fill_valid: boolean; control: 0..6 do
  rule "cycle with control edge"
    s.ctrl_edge
    & (core_pin | s.core_pin = 0 | s.core_pin >= ShortestPulse(CORE_PULSE))
    & (ctrl_pin | s.ctrl_pin = 0 | s.ctrl_pin >= ShortestPulse(CTRL_PULSE))
    & !(raise0 & (s.held[0] | core_pin)) & !(raise1 & (s.held[1] | core_pin))
    & (!miss_ready | (s.miss_valid & !core_pin))
    & (!fill_valid | (s.credits > 0 & s.owed_count > 0 & !core_pin))
    & (control = 0 | (s.access = idle & !ctrl_pin))
    & (!miss | (s.ready[0] & (s.held[0] | raise0)) | (s.ready[1] & (s.held[1] | raise1)))
  ==>
  var raise: array [Port] of boolean;
  begin
    raise[0] := raise0;
    raise[1] := raise1;
    Cycle(core_pin, ctrl_pin, raise, miss, miss_ready, fill_valid, Control(control), Order(control));
  end;
end;

-- deadlock and livelock
-- The check runs the whole drain inside one rule and restores the state, so
-- it adds no states. Requests are withdrawn, no reset or new access starts,
-- and the neighbours answer as early as the protocol lets them.

function Drained(): boolean;
begin
  return forall port: Port do s.expected[port] = 0 end
    & forall entry: Entry do !s.miss[entry].valid end
    & s.access = idle & !s.invalidating & !s.invalidate_req & s.invalidate_clear = 0;
end;

rule "drain"
  s.core_pin = 0 & s.ctrl_pin = 0
==>
var saved: Machine; raise: array [Port] of boolean; cycles: 0..DRAIN_LIMIT;
begin
  saved := s;
  for port: Port do
    raise[port] := false;
  end;
  cycles := 0;
  while !Drained() & cycles < DRAIN_LIMIT do
    for port: Port do
      s.held[port] := false;
    end;
    Cycle(false, false, raise, false, s.miss_valid, s.credits > 0 & s.owed_count > 0, idle, 0);
    cycles := cycles + 1;
  end;
  assert Drained() "transfers still open DRAIN_LIMIT cycles after requests stop";
  s := saved;
end;
