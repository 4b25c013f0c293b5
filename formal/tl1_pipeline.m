const
  PORTS: 2;
  SLOTS: 3;
  ENTRIES: 2;
  BUFFER: 2;
  QUEUE: 3;
  LINES: 3;
  MAX_SEQ: 3;
  REQUESTS: 2;
  DRAIN_LIMIT: 32;
  KINDS: 2;
  ALL_ENTRIES: (1 << ENTRIES) - 1;

  -- 0 is the design; each other value restores one broken rule
  fault: 0;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  EntryMask: 0..ALL_ENTRIES;
  BufferIndex: 0..BUFFER-1;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Way: 0..1;
  Bank: 0..1;
  Part: 0..1;
  Texel: 0..3;
  Mask: 0..15;
  Line: scalarset(LINES);
  Seq: 0..MAX_SEQ;
  Kind: 0..KINDS-1;
  Requests: array [Port] of boolean;

  Quad: record
    texels: Mask;
    line0: Line;
    line1: Line;
    done: Mask;
    seq: Seq;
  end;

  Pass: record
    port: Port;
    last: boolean;
    wait: EntryMask;
    refs: 0..3;
    way0: Way;
    way1: Way;
    taken: Mask;
    texels: Mask;
    line0: Line;
    line1: Line;
    seq: Seq;
  end;

  PortState: record
    ready: boolean;
    replaying: boolean;
    count: QueueCount;
    outstanding: Seq;
  end;

  TagWord: record
    valid: boolean;
    line: Line;
  end;

  Stage: record
    valid: boolean;
    port: Port;
    quad: Quad;
  end;

  SlotState: record
    valid: boolean;
    fill_bar: boolean;
    pass: Pass;
  end;

  MirrorEntry: record
    taken: Mask;
    row0: Way;
    row1: Way;
    port: Port;
    seq: Seq;
  end;

  Grant: record
    valid: boolean;
    slot: Slot;
    pass: Pass;
  end;

  FillWrite: record
    valid: boolean;
    index: BufferIndex;
    bank: Bank;
    row: Way;
    line: Line;
  end;

  MissEntry: record
    valid: boolean;
    way: Way;
    line: Line;
    tag_pending: boolean;
    sent: boolean;
  end;

  BufferEntry: record
    held: boolean;
    entry: Entry;
    beat: Bank;
    data: Line;
  end;

  ReturnState: record
    partial: boolean;
    seq: Seq;
    lane: array [Texel] of Line;
  end;

  MissTable: array [Entry] of MissEntry;

  Machine: record
    port: array [Port] of PortState;
    queue: array [Port] of array [QueueIndex] of Quad;
    last_port: Port;
    plan_valid: boolean;
    plan_port: Port;
    replay_port: Port;
    sel: Stage;
    cmp: Stage;
    cmp_tag: array [Way] of TagWord;
    ent_valid: boolean;
    ent: Pass;
    tag: array [Way] of TagWord;
    victim: Way;
    slot: array [Slot] of SlotState;
    conflict: array [Slot] of array [Slot] of boolean;
    older: array [Slot] of array [Slot] of boolean;
    mirror: array [Slot] of MirrorEntry;
    mirror_write_valid: boolean;
    mirror_write_slot: Slot;
    mirror_write: MirrorEntry;
    grant_send: array [Port] of Grant;
    grant_read: array [Port] of Grant;
    fill_send: FillWrite;
    fill_read: FillWrite;
    credit_pulse: boolean;
    data: array [Bank] of array [Way] of Line;
    miss: MissTable;
    alloc_ptr: Entry;
    send_ptr: Entry;
    miss_valid: boolean;
    arrive_ptr: Entry;
    arrive_beat: Bank;
    buffer: array [BufferIndex] of BufferEntry;
    write_ptr: BufferIndex;
    read_ptr: BufferIndex;
    ret: array [Port] of ReturnState;
    credits: 0..BUFFER;
    owed: array [Entry] of Line;
    owed_count: EntryCount;
    owed_beat: Bank;
  end;

var
  s: Machine;

-- masks
-- Texel t of a quad reads line t / 2 in bank t % 2, at the row given by the
-- line's way, since the model has one set.

-- rumur takes & and | on a named range for the boolean operators
function Both(first: 0..15; second: 0..15): 0..15;
begin
  return first & second;
end;

function Either(first: 0..15; second: 0..15): 0..15;
begin
  return first | second;
end;

function Has(mask: Mask; texel: Texel): boolean;
begin
  return Both(mask >> texel, 1) = 1;
end;

function BankBits(bank: Bank): Mask;
begin
  return 5 << bank;
end;

function PartBits(part: Part): Mask;
begin
  return 3 << (2 * part);
end;

function LineOf(quad: Quad; part: Part): Line;
begin
  if part = 0 then
    return quad.line0;
  end;
  return quad.line1;
end;

function PassLine(pass: Pass; part: Part): Line;
begin
  if part = 0 then
    return pass.line0;
  end;
  return pass.line1;
end;

function PassWay(pass: Pass; part: Part): Way;
begin
  if part = 0 then
    return pass.way0;
  end;
  return pass.way1;
end;

function Refers(pass: Pass; part: Part): boolean;
begin
  return Both(pass.refs >> part, 1) = 1;
end;

function Uses(pass: Pass; bank: Bank): boolean;
begin
  return Both(pass.taken, BankBits(bank)) != 0;
end;

function PartOf(pass: Pass; bank: Bank): Part;
begin
  if Has(pass.taken, bank) then
    return 0;
  end;
  return 1;
end;

function RowOf(pass: Pass; bank: Bank): Way;
begin
  return PassWay(pass, PartOf(pass, bank));
end;

function Conflicts(first: Pass; second: Pass): boolean;
begin
  return exists bank: Bank do
    Uses(first, bank) & Uses(second, bank) & RowOf(first, bank) != RowOf(second, bank)
  end;
end;

function SameMirror(entry: MirrorEntry; pass: Pass): boolean;
begin
  return entry.port = pass.port & entry.seq = pass.seq & entry.taken = pass.taken
    & (Both(entry.taken, 3) != 0 -> entry.row0 = pass.way0)
    & (Both(entry.taken, 12) != 0 -> entry.row1 = pass.way1);
end;

-- round robin over two ports
function Other(port: Port): Port;
begin
  for other: Port do
    if other != port then
      return other;
    end;
  end;
  error "one port only";
  return port;
end;

procedure MirrorOf(pass: Pass; var entry: MirrorEntry);
begin
  undefine entry;
  entry.taken := pass.taken;
  if Both(pass.taken, 3) != 0 then
    entry.row0 := pass.way0;
  end;
  if Both(pass.taken, 12) != 0 then
    entry.row1 := pass.way1;
  end;
  entry.port := pass.port;
  entry.seq := pass.seq;
end;

-- idle fields

procedure Tidy(var n: Machine);
begin
  for port: Port do
    for index: QueueIndex do
      if index >= n.port[port].count then
        undefine n.queue[port][index];
      end;
    end;
    if !n.grant_send[port].valid then
      undefine n.grant_send[port].slot;
      undefine n.grant_send[port].pass;
    end;
    if !n.grant_read[port].valid then
      undefine n.grant_read[port].slot;
      undefine n.grant_read[port].pass;
    end;
    if !n.ret[port].partial then
      undefine n.ret[port].seq;
      undefine n.ret[port].lane;
    end;
  end;
  if !n.plan_valid then
    undefine n.plan_port;
  end;
  if !n.sel.valid then
    undefine n.sel.port;
    undefine n.sel.quad;
  end;
  if !n.cmp.valid then
    undefine n.cmp.port;
    undefine n.cmp.quad;
    undefine n.cmp_tag;
  end;
  if !n.ent_valid then
    undefine n.ent;
  end;
  for slot: Slot do
    if !n.slot[slot].valid then
      n.slot[slot].fill_bar := false;
      undefine n.slot[slot].pass;
      for other: Slot do
        undefine n.conflict[slot][other];
        undefine n.conflict[other][slot];
        undefine n.older[slot][other];
        undefine n.older[other][slot];
      end;
    end;
  end;
  if !n.mirror_write_valid then
    undefine n.mirror_write_slot;
    undefine n.mirror_write;
  end;
  if !n.fill_send.valid then
    undefine n.fill_send.index;
    undefine n.fill_send.bank;
    undefine n.fill_send.row;
    undefine n.fill_send.line;
  end;
  if !n.fill_read.valid then
    undefine n.fill_read.index;
    undefine n.fill_read.bank;
    undefine n.fill_read.row;
    undefine n.fill_read.line;
  end;
  for entry: Entry do
    if !n.miss[entry].valid then
      undefine n.miss[entry].way;
      undefine n.miss[entry].line;
      undefine n.miss[entry].tag_pending;
      undefine n.miss[entry].sent;
    end;
  end;
  for index: BufferIndex do
    if !n.buffer[index].held then
      undefine n.buffer[index].entry;
      undefine n.buffer[index].beat;
    end;
  end;
  for way: Way do
    if !n.tag[way].valid then
      undefine n.tag[way].line;
    end;
  end;
  for index: Entry do
    if index >= n.owed_count then
      undefine n.owed[index];
    end;
  end;
end;

-- a presented quad leaves its port's sequence, so every later one moves up

procedure Shift(var n: Machine; port: Port);
begin
  n.port[port].outstanding := n.port[port].outstanding - 1;
  for index: QueueIndex do
    if index < n.port[port].count then
      n.queue[port][index].seq := n.queue[port][index].seq - 1;
    end;
  end;
  if n.sel.valid & n.sel.port = port then
    n.sel.quad.seq := n.sel.quad.seq - 1;
  end;
  if n.cmp.valid & n.cmp.port = port then
    n.cmp.quad.seq := n.cmp.quad.seq - 1;
  end;
  if n.ent_valid & n.ent.port = port then
    n.ent.seq := n.ent.seq - 1;
  end;
  for slot: Slot do
    if n.slot[slot].valid & n.slot[slot].pass.port = port then
      n.slot[slot].pass.seq := n.slot[slot].pass.seq - 1;
    end;
    if !isundefined(n.mirror[slot].seq) & n.mirror[slot].port = port then
      n.mirror[slot].seq := n.mirror[slot].seq - 1;
    end;
  end;
  if n.mirror_write_valid & n.mirror_write.port = port then
    n.mirror_write.seq := n.mirror_write.seq - 1;
  end;
  if n.grant_send[port].valid then
    n.grant_send[port].pass.seq := n.grant_send[port].pass.seq - 1;
  end;
  if n.grant_read[port].valid then
    n.grant_read[port].pass.seq := n.grant_read[port].pass.seq - 1;
  end;
  if n.ret[port].partial then
    n.ret[port].seq := n.ret[port].seq - 1;
  end;
end;

-- ownership: a beat written into a line slot must not land under a reference
-- that expects another line already there; a reference that still waits on
-- the fill of its own line into that slot is served later in fill order

function Stale(pass: Pass; row: Way; line: Line; table: MissTable): boolean;
begin
  return exists part: Part do
    Refers(pass, part) & PassWay(pass, part) = row & PassLine(pass, part) != line
    & !exists entry: Entry do
        Both(pass.wait >> entry, 1) = 1 & table[entry].valid
        & table[entry].way = row & table[entry].line = PassLine(pass, part)
      end
  end;
end;

procedure CheckRefill(var n: Machine; row: Way; bank: Bank; line: Line; compared: boolean);
begin
  for slot: Slot do
    assert !(s.slot[slot].valid & Stale(s.slot[slot].pass, row, line, s.miss))
      "line slot refilled under an occupied slot";
  end;
  assert !(s.ent_valid & Stale(s.ent, row, line, s.miss)) "line slot refilled under the quad in enter";
  assert !(compared & n.ent_valid & Stale(n.ent, row, line, n.miss))
    "line slot refilled under the quad in compare";
  for port: Port do
    assert !(s.grant_send[port].valid & Uses(s.grant_send[port].pass, bank)
             & RowOf(s.grant_send[port].pass, bank) = row
             & PassLine(s.grant_send[port].pass, PartOf(s.grant_send[port].pass, bank)) != line)
      "line slot refilled before a granted slot reads it";
  end;
end;

procedure Cycle(request: Requests; accept_quad: Quad; fill_valid: boolean; bubble: boolean; starve: boolean);
var
  n: Machine;
  wait_clear: EntryMask;
  present: array [Port] of boolean;
  ready: array [Slot] of boolean;
  eligible: array [Slot] of boolean;
  granted: array [Slot] of boolean;
  offered: boolean;
  fill_take: boolean;
  fill_index: BufferIndex;
  fill_entry: Entry;
  fill_bank: Bank;
  fill_row: Way;
  fill_last: boolean;
  sendback: boolean;
  sendback_port: Port;
  accepted: boolean;
  accept_port: Port;
  quad: Quad;
  credits: 0..BUFFER+1;
  free_slots: SlotCount;
  in_flight: 0..5;
  slot_ok: boolean;
  candidate: array [Port] of boolean;
  can_replay: array [Port] of boolean;
  any_candidate: boolean;
  any_replaying: boolean;
  plan: boolean;
  chosen: Port;
  found: boolean;
  target: Slot;
  pass: Pass;
  line: Line;
  row: Way;
  effective: array [Way] of TagWord;
  lookup: array [Part] of boolean;
  hit: array [Part] of boolean;
  resolved: array [Part] of boolean;
  way_of: array [Part] of Way;
  referenced: array [Way] of boolean;
  free_entries: EntryCount;
  next_entry: Entry;
  victim: Way;
  bank_used: array [Bank] of boolean;
  bank_row: array [Bank] of Way;
  wait: EntryMask;
  taken: Mask;
begin
  n := s;
  for port: Port do
    present[port] := false;
  end;
  wait_clear := 0;
  sendback := false;

  -- address cycle of the partition: mirror and bank reads of granted slots
  -- Cycles 7 to 9 only delay the data, so the quad is presented here.
  for port: Port do
    if s.grant_read[port].valid then
      alias grant: s.grant_read[port].pass do
      alias entry: s.mirror[s.grant_read[port].slot] do
        assert !isundefined(entry.seq) "grant reads an idle mirror entry";
        assert SameMirror(entry, grant) "grant reads the mirror entry of another quad";
        if s.ret[port].partial then
          assert s.ret[port].seq = grant.seq "slots of two quads merged";
        end;
        for texel: Texel do
          if Has(entry.taken, texel) then
            if texel < 2 then
              row := entry.row0;
            else
              row := entry.row1;
            end;
            assert !isundefined(s.data[texel % 2][row]) "texel read from a line slot never filled";
            assert isundefined(n.ret[port].lane[texel]) "texel carried by two slots";
            n.ret[port].lane[texel] := s.data[texel % 2][row];
          end;
        end;
        if grant.last then
          assert grant.seq = 0 "quad presented out of acceptance order";
          for texel: Texel do
            if Has(grant.texels, texel) then
              assert !isundefined(n.ret[port].lane[texel]) "texel missing from a presented quad";
              assert n.ret[port].lane[texel] = PassLine(grant, texel / 2) "texel carries another line's data";
            else
              assert isundefined(n.ret[port].lane[texel]) "presented quad carries a texel it did not ask for";
            end;
          end;
          present[port] := true;
          n.ret[port].partial := false;
        else
          n.ret[port].partial := true;
          n.ret[port].seq := grant.seq;
        end;
      end;
      end;
      undefine n.mirror[s.grant_read[port].slot];
    end;
  end;

  -- mirror write, one cycle after enter
  if fault != 1 & s.mirror_write_valid then
    n.mirror[s.mirror_write_slot] := s.mirror_write;
  end;

  -- grant and fill write registers reach the partition
  n.grant_read := s.grant_send;
  n.fill_read := s.fill_send;

  -- credit returned in the cycle after the partition reads the buffer
  credits := s.credits;
  if s.credit_pulse then
    credits := credits + 1;
  end;
  assert credits <= BUFFER "fill credits exceed the fill buffer";

  -- fill write into the banks
  n.credit_pulse := false;
  if s.fill_read.valid then
    alias fill: s.fill_read do
      assert !isundefined(s.buffer[fill.index].data) & s.buffer[fill.index].data = fill.line
        "fill buffer entry overwritten before its write";
      n.data[fill.bank][fill.row] := fill.line;
      undefine n.buffer[fill.index].data;
      n.credit_pulse := true;
    end;
  end;

  -- fill beat arrival
  if fill_valid then
    assert credits > 0 & s.owed_count > 0 "fill beat without a credit";
    line := s.owed[0];
    alias entry: s.miss[s.arrive_ptr] do
      assert entry.valid & entry.sent & entry.line = line "fill beat out of allocation order";
    end;
    alias index: s.write_ptr do
      assert !s.buffer[index].held & !(s.fill_send.valid & s.fill_send.index = index)
        "fill beat overwrites an unwritten buffer entry";
      n.buffer[index].held := true;
      n.buffer[index].entry := s.arrive_ptr;
      n.buffer[index].beat := s.arrive_beat;
      n.buffer[index].data := line;
      n.write_ptr := (index + 1) % BUFFER;
    end;
    if s.arrive_beat = 1 then
      n.arrive_ptr := (s.arrive_ptr + 1) % ENTRIES;
      n.arrive_beat := 0;
      for index: Entry do
        if index + 1 < s.owed_count then
          n.owed[index] := s.owed[index + 1];
        end;
      end;
      n.owed_count := s.owed_count - 1;
      n.owed_beat := 0;
    else
      n.arrive_beat := 1;
      n.owed_beat := 1;
    end;
    credits := credits - 1;
  end;
  n.credits := credits;

  -- miss port
  if s.miss_valid then
    n.miss[s.send_ptr].sent := true;
    n.owed[n.owed_count] := s.miss[s.send_ptr].line;
    n.owed_count := n.owed_count + 1;
    n.send_ptr := (s.send_ptr + 1) % ENTRIES;
  end;
  n.miss_valid := false;
  if s.miss[n.send_ptr].valid & n.miss[n.send_ptr].valid then
    n.miss_valid := !n.miss[n.send_ptr].sent;
  end;

  -- fill write candidate: the oldest buffered beat, a last beat only after its tag
  offered := false;
  fill_index := s.read_ptr;
  if s.buffer[fill_index].held then
    fill_entry := s.buffer[fill_index].entry;
    fill_bank := s.buffer[fill_index].beat;
    fill_last := fill_bank = 1;
    fill_row := s.miss[fill_entry].way;
    offered := !(fill_last & s.miss[fill_entry].tag_pending);
  end;

  -- arbiter
  for slot: Slot do
    ready[slot] := s.slot[slot].valid & s.slot[slot].pass.wait = 0;
  end;
  for slot: Slot do
    eligible[slot] := ready[slot]
      & !exists other: Slot do
           other != slot & s.slot[other].valid & s.slot[other].pass.port = s.slot[slot].pass.port
           & s.older[other][slot] & (fault != 4 | ready[other])
         end;
  end;
  fill_take := offered & !exists slot: Slot do
    eligible[slot] & s.slot[slot].fill_bar & Uses(s.slot[slot].pass, fill_bank)
  end;
  for slot: Slot do
    granted[slot] := eligible[slot]
      & !(fill_take & Uses(s.slot[slot].pass, fill_bank))
      & !exists other: Slot do
           other != slot & eligible[other] & s.older[other][slot] & s.conflict[other][slot]
         end;
  end;
  for port: Port do
    n.grant_send[port].valid := false;
  end;
  for slot: Slot do
    if granted[slot] then
      alias port: s.slot[slot].pass.port do
        assert !n.grant_send[port].valid "two slots of one port granted in one cycle";
        n.grant_send[port].valid := true;
        n.grant_send[port].slot := slot;
        n.grant_send[port].pass := s.slot[slot].pass;
      end;
      n.slot[slot].valid := false;
    elsif eligible[slot] & fill_take & Uses(s.slot[slot].pass, fill_bank) then
      n.slot[slot].fill_bar := true;
    end;
  end;
  n.fill_send.valid := fill_take;
  if fill_take then
    n.fill_send.index := fill_index;
    n.fill_send.bank := fill_bank;
    n.fill_send.row := fill_row;
    n.fill_send.line := s.buffer[fill_index].data;
    n.buffer[fill_index].held := false;
    n.read_ptr := (fill_index + 1) % BUFFER;
    if fill_last then
      wait_clear := 1 << fill_entry;
      n.miss[fill_entry].valid := false;
    end;
  end;
  for slot: Slot do
    if n.slot[slot].valid then
      n.slot[slot].pass.wait := Both(n.slot[slot].pass.wait, ALL_ENTRIES - wait_clear);
    end;
  end;

  -- tag writes take the SRAM port in cycles without a select read
  -- The four-cycle wait before a bubble is not counted. A bubble may be asked
  -- in any cycle with a tag write pending, which covers every wait.
  for entry: Entry do
    if s.miss[entry].valid & s.miss[entry].tag_pending & !s.sel.valid then
      n.tag[s.miss[entry].way].valid := true;
      n.tag[s.miss[entry].way].line := s.miss[entry].line;
      n.miss[entry].tag_pending := false;
    end;
  end;

  -- enter
  n.mirror_write_valid := false;
  if s.ent_valid then
    found := false;
    for slot: Slot do
      if !found & ((fault != 7 & !s.slot[slot].valid) | (fault = 7 & !n.slot[slot].valid)) then
        found := true;
        target := slot;
      end;
    end;
    assert found "a pass enters with no free slot";
    pass := s.ent;
    if fault != 2 then
      pass.wait := Both(pass.wait, ALL_ENTRIES - wait_clear);
    end;
    n.slot[target].valid := true;
    n.slot[target].fill_bar := false;
    n.slot[target].pass := pass;
    for other: Slot do
      if other != target & s.slot[other].valid then
        n.conflict[target][other] := Conflicts(pass, s.slot[other].pass);
        n.conflict[other][target] := n.conflict[target][other];
        n.older[other][target] := true;
        n.older[target][other] := false;
      end;
    end;
    if fault = 1 then
      MirrorOf(pass, n.mirror[target]);
    else
      n.mirror_write_valid := true;
      n.mirror_write_slot := target;
      MirrorOf(pass, n.mirror_write);
    end;
    if pass.last then
      assert s.port[pass.port].count > 0 & s.queue[pass.port][0].seq = pass.seq
        "quad leaves its ingress queue out of order";
      for index: QueueIndex do
        if index + 1 < s.port[pass.port].count then
          n.queue[pass.port][index] := s.queue[pass.port][index + 1];
        end;
      end;
      n.port[pass.port].count := s.port[pass.port].count - 1;
    end;
  end;

  -- compare
  n.ent_valid := false;
  if s.cmp.valid then
    quad := s.cmp.quad;

    -- tags of allocations not yet written come from the miss table
    for way: Way do
      effective[way] := s.cmp_tag[way];
      for entry: Entry do
        if s.miss[entry].valid & s.miss[entry].tag_pending & s.miss[entry].way = way then
          effective[way].valid := true;
          effective[way].line := s.miss[entry].line;
        end;
      end;
    end;

    -- hits, waiting on a fill still in flight
    wait := 0;
    for part: Part do
      lookup[part] := Both(Both(quad.texels, PartBits(part)), 15 - quad.done) != 0;
      hit[part] := false;
      resolved[part] := false;
      if lookup[part] then
        for way: Way do
          if effective[way].valid & effective[way].line = LineOf(quad, part) then
            hit[part] := true;
            resolved[part] := true;
            way_of[part] := way;
          end;
        end;
        if hit[part] then
          for entry: Entry do
            if s.miss[entry].valid & s.miss[entry].way = way_of[part] then
              wait := Either(wait, 1 << entry);
            end;
          end;
        end;
      end;
    end;
    if fault != 2 then
      wait := Both(wait, ALL_ENTRIES - wait_clear);
    end;

    -- misses in line order, each with a victim that nothing references
    free_entries := 0;
    for entry: Entry do
      if !s.miss[entry].valid then
        free_entries := free_entries + 1;
      end;
    end;
    next_entry := s.alloc_ptr;
    victim := s.victim;
    for part: Part do
      if lookup[part] & !hit[part] then
        for way: Way do
          referenced[way] := false;
          for slot: Slot do
            if s.slot[slot].valid then
              for other: Part do
                if Refers(s.slot[slot].pass, other) & PassWay(s.slot[slot].pass, other) = way then
                  referenced[way] := true;
                end;
              end;
            end;
          end;
          for entry: Entry do
            if s.miss[entry].valid & s.miss[entry].way = way then
              referenced[way] := true;
            end;
          end;
          if fault != 3 & s.ent_valid then
            for other: Part do
              if Refers(s.ent, other) & PassWay(s.ent, other) = way then
                referenced[way] := true;
              end;
            end;
          end;
          for other: Part do
            if resolved[other] & (fault != 3 | !hit[other]) then
              if way_of[other] = way then
                referenced[way] := true;
              end;
            end;
          end;
        end;
        if free_entries > 0 & !(referenced[0] & referenced[1]) then
          if !referenced[0] & !referenced[1] then
            way_of[part] := victim;
            victim := 1 - victim;
          elsif referenced[0] then
            way_of[part] := 1;
          else
            way_of[part] := 0;
          end;
          resolved[part] := true;
          assert !s.miss[next_entry].valid "miss table entry reused while valid";
          n.miss[next_entry].valid := true;
          n.miss[next_entry].way := way_of[part];
          n.miss[next_entry].line := LineOf(quad, part);
          n.miss[next_entry].tag_pending := true;
          n.miss[next_entry].sent := false;
          wait := Either(wait, 1 << next_entry);
          next_entry := (next_entry + 1) % ENTRIES;
          free_entries := free_entries - 1;
        end;
      end;
    end;
    n.alloc_ptr := next_entry;
    n.victim := victim;

    -- texels of resolved lines in order, one row per bank
    taken := 0;
    for bank: Bank do
      bank_used[bank] := false;
    end;
    for texel: Texel do
      if resolved[texel / 2] & Has(quad.texels, texel) & !Has(quad.done, texel) then
        if !bank_used[texel % 2] then
          taken := Either(taken, 1 << texel);
          bank_used[texel % 2] := true;
          bank_row[texel % 2] := way_of[texel / 2];
        elsif bank_row[texel % 2] = way_of[texel / 2] then
          taken := Either(taken, 1 << texel);
        end;
      end;
    end;
    quad.done := Either(quad.done, taken);

    if exists part: Part do resolved[part] end then
      n.ent_valid := true;
      undefine n.ent;
      n.ent.port := s.cmp.port;
      n.ent.last := Both(quad.texels, 15 - quad.done) = 0;
      n.ent.wait := wait;
      n.ent.refs := 0;
      if resolved[0] then
        n.ent.refs := Either(n.ent.refs, 1);
        n.ent.way0 := way_of[0];
      end;
      if resolved[1] then
        n.ent.refs := Either(n.ent.refs, 2);
        n.ent.way1 := way_of[1];
      end;
      n.ent.taken := taken;
      n.ent.texels := quad.texels;
      n.ent.line0 := quad.line0;
      if Both(quad.texels, 12) != 0 then
        n.ent.line1 := quad.line1;
      end;
      n.ent.seq := quad.seq;
    end;

    -- a quad with texels left goes back to its queue and its port replays
    if Both(quad.texels, 15 - quad.done) != 0 then
      sendback := true;
      sendback_port := s.cmp.port;
      found := false;
      for index: QueueIndex do
        if index < n.port[sendback_port].count then
          if n.queue[sendback_port][index].seq = quad.seq then
            n.queue[sendback_port][index].done := quad.done;
            found := true;
          end;
        end;
      end;
      assert found "deferred quad is not in its ingress queue";
      n.port[sendback_port].replaying := true;
    end;
  end;

  -- select reads the tags; the port's quad behind a deferred one is squashed
  n.cmp.valid := false;
  if s.sel.valid then
    if !(sendback & sendback_port = s.sel.port) then
      n.cmp.valid := true;
      n.cmp.port := s.sel.port;
      n.cmp.quad := s.sel.quad;
      n.cmp_tag := s.tag;
    end;
  end;

  -- accept
  accepted := false;
  for port: Port do
    if s.port[port].ready & request[port] then
      accepted := true;
      accept_port := port;
    end;
  end;
  assert !(accepted & s.plan_valid) "acceptance and replay meet in select";
  n.sel.valid := false;
  if accepted then
    assert n.port[accept_port].count < QUEUE "ingress queue overflow";
    quad := accept_quad;
    quad.done := 0;
    quad.seq := s.port[accept_port].outstanding;
    n.queue[accept_port][n.port[accept_port].count] := quad;
    n.port[accept_port].count := n.port[accept_port].count + 1;
    n.port[accept_port].outstanding := n.port[accept_port].outstanding + 1;
    if fault = 5 | !(sendback & sendback_port = accept_port) then
      n.sel.valid := true;
      n.sel.port := accept_port;
      n.sel.quad := quad;
    end;
  elsif s.plan_valid then
    assert n.port[s.plan_port].count > 0 "replay of an empty queue";
    n.sel.valid := true;
    n.sel.port := s.plan_port;
    n.sel.quad := n.queue[s.plan_port][0];
  end;

  -- admission for the next cycle
  for port: Port do
    if n.port[port].count = 0 then
      n.port[port].replaying := false;
    end;
  end;
  free_slots := 0;
  for slot: Slot do
    if !s.slot[slot].valid then
      free_slots := free_slots + 1;
    end;
  end;
  in_flight := 0;
  if s.sel.valid then in_flight := in_flight + 1; end;
  if s.cmp.valid then in_flight := in_flight + 1; end;
  if s.ent_valid then in_flight := in_flight + 1; end;
  if accepted then in_flight := in_flight + 1; end;
  if fault != 6 & s.plan_valid then in_flight := in_flight + 1; end;
  slot_ok := free_slots > in_flight;
  any_candidate := false;
  for port: Port do
    candidate[port] := request[port] & !n.port[port].replaying
      & n.port[port].count < QUEUE & slot_ok & !bubble;
    any_candidate := any_candidate | candidate[port];
    can_replay[port] := n.port[port].replaying
      & !(s.sel.valid & s.sel.port = port) & !(s.cmp.valid & s.cmp.port = port)
      & !(s.plan_valid & s.plan_port = port)
      & (fault = 6 | slot_ok) & !bubble;
  end;
  any_replaying := exists port: Port do n.port[port].replaying end;
  -- the starvation count of eight cycles is a free choice here
  plan := (!any_candidate | (any_replaying & starve))
    & exists port: Port do can_replay[port] end;
  for port: Port do
    n.port[port].ready := false;
  end;
  n.plan_valid := plan;
  if plan then
    chosen := Other(s.replay_port);
    if !can_replay[chosen] then
      chosen := s.replay_port;
    end;
    n.plan_port := chosen;
    n.replay_port := chosen;
  else
    if any_candidate then
      chosen := Other(s.last_port);
      if !candidate[chosen] then
        chosen := s.last_port;
      end;
      n.port[chosen].ready := true;
      n.last_port := chosen;
    end;
  end;

  if s.fill_read.valid then
    CheckRefill(n, s.fill_read.row, s.fill_read.bank, s.fill_read.line, s.cmp.valid);
  end;

  for port: Port do
    if present[port] then
      Shift(n, port);
    end;
  end;
  Tidy(n);
  s := n;
end;

startstate
begin
  undefine s;
  for port: Port do
    s.port[port].ready := false;
    s.port[port].replaying := false;
    s.port[port].count := 0;
    s.port[port].outstanding := 0;
    s.grant_send[port].valid := false;
    s.grant_read[port].valid := false;
    s.ret[port].partial := false;
  end;
  for port: Port do
    s.last_port := port;
    s.replay_port := port;
  end;
  s.plan_valid := false;
  s.sel.valid := false;
  s.cmp.valid := false;
  s.ent_valid := false;
  for way: Way do
    s.tag[way].valid := false;
  end;
  s.victim := 0;
  for slot: Slot do
    s.slot[slot].valid := false;
  end;
  s.mirror_write_valid := false;
  s.fill_send.valid := false;
  s.fill_read.valid := false;
  s.credit_pulse := false;
  for entry: Entry do
    s.miss[entry].valid := false;
  end;
  s.alloc_ptr := 0;
  s.send_ptr := 0;
  s.miss_valid := false;
  s.arrive_ptr := 0;
  s.arrive_beat := 0;
  for index: BufferIndex do
    s.buffer[index].held := false;
  end;
  s.write_ptr := 0;
  s.read_ptr := 0;
  s.credits := BUFFER;
  s.owed_count := 0;
  s.owed_beat := 0;
  Tidy(s);
end;

-- requester, fill source and miss sink
-- The requester may raise or drop req_valid in any cycle, as the request
-- port allows, and keeps at most REQUESTS quads requested or outstanding.
-- The miss sink takes every miss at once.

function FillAllowed(fill_valid: boolean): boolean;
begin
  return fill_valid -> ((s.credits > 0 | s.credit_pulse) & s.owed_count > 0);
end;

function RaiseAllowed(raise0: boolean; raise1: boolean): boolean;
begin
  return !(raise0 | raise1)
    | s.port[0].outstanding + s.port[1].outstanding + (raise0 ? 1 : 0) + (raise1 ? 1 : 0) <= REQUESTS;
end;

function ChoiceAllowed(bubble: boolean; starve: boolean): boolean;
begin
  return (bubble -> exists entry: Entry do s.miss[entry].valid & s.miss[entry].tag_pending end)
    & (starve -> exists port: Port do s.port[port].replaying end);
end;

function Accepts(raise0: boolean; raise1: boolean): boolean;
begin
  return (s.port[0].ready & raise0) | (s.port[1].ready & raise1);
end;

function Texels(kind: Kind): Mask;
begin
  switch kind
  case 0: return 3;
  case 1: return 5;
  else return 1;
  endswitch;
end;

procedure MakeQuad(kind: Kind; first: Line; second: Line; var quad: Quad);
begin
  undefine quad;
  quad.texels := Texels(kind);
  quad.line0 := first;
  if Texels(kind) >= 4 then
    quad.line1 := second;
  end;
end;

ruleset raise0: boolean; raise1: boolean; fill_valid: boolean; bubble: boolean; starve: boolean do
  rule "cycle"
    RaiseAllowed(raise0, raise1) & !Accepts(raise0, raise1) & FillAllowed(fill_valid)
    & ChoiceAllowed(bubble, starve)
  ==>
  var request: Requests; quad: Quad;
  begin
    request[0] := raise0;
    request[1] := raise1;
    undefine quad;
    Cycle(request, quad, fill_valid, bubble, starve);
  end;
end;

ruleset raise0: boolean; raise1: boolean; fill_valid: boolean; bubble: boolean; starve: boolean;
        kind: Kind; first_line: Line; second_line: Line do
  rule "cycle with acceptance"
    RaiseAllowed(raise0, raise1) & Accepts(raise0, raise1) & FillAllowed(fill_valid)
    & ChoiceAllowed(bubble, starve)
    & ((Texels(kind) >= 4) = (first_line != second_line))
  ==>
  var request: Requests; quad: Quad;
  begin
    request[0] := raise0;
    request[1] := raise1;
    MakeQuad(kind, first_line, second_line, quad);
    Cycle(request, quad, fill_valid, bubble, starve);
  end;
end;

invariant "a wait bit names a valid miss table entry"
  forall slot: Slot do forall entry: Entry do
    (s.slot[slot].valid & Both(s.slot[slot].pass.wait >> entry, 1) = 1) -> s.miss[entry].valid
  end end;

-- deadlock and livelock
-- The check runs the whole drain inside one rule and restores the state, so
-- it adds no states. Requests are withdrawn and fills come as early as the
-- credits let them.

function Drained(): boolean;
begin
  return forall port: Port do s.port[port].outstanding = 0 end;
end;

rule "drain"
  true
==>
var saved: Machine; request: Requests; quad: Quad; cycles: 0..DRAIN_LIMIT;
begin
  saved := s;
  for port: Port do
    request[port] := false;
  end;
  undefine quad;
  cycles := 0;
  while !Drained() & cycles < DRAIN_LIMIT do
    Cycle(request, quad, (s.credits > 0 | s.credit_pulse) & s.owed_count > 0, false, false);
    cycles := cycles + 1;
  end;
  assert Drained() "quads still outstanding DRAIN_LIMIT cycles after requests stop";
  s := saved;
end;
