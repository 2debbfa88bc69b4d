-- L2P bank pipeline model

const
  OPS : 5;
  FENCES : 1;
  QUEUE : 2;
  RUNS : 2;
  FULL_THRESHOLD : 1;
  READS : true;

  -- Rule variants. Each one set to true gives a documented counterexample.
  RETIRE_FROM_PULSE : false;
  PARKED_NOT_CHECKED : false;
  FENCE_EARLY : false;
  MERGE_BEHIND_STOP : false;

type
  -- A and B share bucket 0, C is in bucket 1
  lba_t : enum { LBA_A, LBA_B, LBA_C };
  bucket_t : 0..1;
  run_t : 0..RUNS - 1;
  count_t : 0..RUNS;
  ppa_t : 0..2;
  seq_t : 0..OPS - 1;
  stage_t : 4..7;
  choice_t : 0..12;

  kind_t : enum { K_NONE, K_LOOKUP, K_UPDATE, K_RELOCATION, K_INSERT, K_FENCE };
  plan_t : enum { PLAN_ACTIVE, PLAN_NEW_ROW, PLAN_NO_ROW };
  status_t : enum { ST_HIT, ST_MISS, ST_DONE, ST_APPLIED, ST_REJECTED };

  op_rec : record
    kind : kind_t;
    lba : lba_t;
    ppa : ppa_t;
    old : ppa_t;
    seq : seq_t;
    expect : ppa_t;
    status : status_t;
    value : ppa_t;
    plan : plan_t;
    target : run_t;
    claim : boolean;
  end;

  entry_rec : record
    valid : boolean;
    lba : lba_t;
    ppa : ppa_t;
  end;

  parked_rec : record
    valid : boolean;
    bucket : bucket_t;
    lba : lba_t;
    ppa : ppa_t;
  end;

  merge_read_rec : record
    pending : boolean;
    active : boolean;
    bucket : bucket_t;
    index : count_t;
    count : count_t;
  end;

  retire_rec : record
    active : boolean;
    bucket : bucket_t;
    done : count_t;
    count : count_t;
    sealed_at_pulse : count_t;
  end;

  stub_t : enum { STUB_IDLE, STUB_READING, STUB_HOLDING };

var
  -- input queue and pipeline
  queue : array [0..QUEUE - 1] of op_rec;
  queue_count : 0..QUEUE;
  stages : array [stage_t] of op_rec;

  -- SRAM rows and run control
  rows : array [bucket_t] of array [run_t] of entry_rec;
  oldest : array [bucket_t] of run_t;
  sealed : array [bucket_t] of count_t;
  parked : parked_rec;
  park_claimed : boolean;

  -- flush fence
  fence_active : boolean;
  flush_rows : array [bucket_t] of count_t;
  parked_flush : boolean;

  -- merge port
  merge_read : merge_read_rec;
  retire : retire_rec;

  -- merger stand-in
  stub : stub_t;
  stub_bucket : bucket_t;
  stub_count : count_t;
  stub_rows : array [run_t] of entry_rec;

  -- reference
  arrivals : 0..OPS;
  fences_left : 0..FENCES;
  fence_seen : boolean;
  last_response : 0..OPS;
  ref : array [lba_t] of ppa_t;
  writer : array [lba_t] of 0..OPS;
  dram : array [lba_t] of ppa_t;
  after_fence : array [lba_t] of boolean;
  idle_phase : boolean;

function bucket_of(l : lba_t) : bucket_t;
begin
  if l = LBA_C then
    return 1;
  end;
  return 0;
end;

function active_run(b : bucket_t) : run_t;
begin
  return (oldest[b] + sealed[b]) % RUNS;
end;

function writes(k : kind_t) : boolean;
begin
  return k = K_UPDATE | k = K_RELOCATION | k = K_INSERT;
end;

function responds(k : kind_t) : boolean;
begin
  return k = K_LOOKUP | k = K_UPDATE | k = K_RELOCATION;
end;

function offered(b : bucket_t) : boolean;
begin
  return sealed[b] >= FULL_THRESHOLD | flush_rows[b] > 0;
end;

function pipeline_empty() : boolean;
begin
  for s : stage_t do
    if stages[s].kind != K_NONE then
      return false;
    end;
  end;
  return true;
end;

-- Newest match of LBA l among the rows in use
function newest_match(b : bucket_t; l : lba_t; var value : ppa_t) : boolean;
var r : run_t;
    k : count_t;
begin
  for step : 0..RUNS do
    if step <= sealed[b] then
      k := sealed[b] - step;
      if k < RUNS then
        r := (oldest[b] + k) % RUNS;
        if rows[b][r].valid & rows[b][r].lba = l then
          value := rows[b][r].ppa;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Ordering check: a write of the same bucket is in flight
function bucket_busy(b : bucket_t) : boolean;
begin
  for s : stage_t do
    if writes(stages[s].kind) & bucket_of(stages[s].lba) = b then
      return true;
    end;
  end;
  if parked.valid & parked.bucket = b & !PARKED_NOT_CHECKED then
    return true;
  end;
  return retire.active & retire.bucket = b;
end;

-- An insert that may need the last row waits while the park buffer is taken
function park_stop(k : kind_t; b : bucket_t) : boolean;
begin
  if !writes(k) | sealed[b] + 1 < RUNS then
    return false;
  end;
  return parked.valid | park_claimed;
end;

procedure clear_op(var op : op_rec);
begin
  undefine op;
  op.kind := K_NONE;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.valid := false;
  undefine e.lba;
  undefine e.ppa;
end;

procedure write_row(b : bucket_t; r : run_t; l : lba_t; p : ppa_t);
begin
  rows[b][r].valid := true;
  rows[b][r].lba := l;
  rows[b][r].ppa := p;
end;

procedure park(b : bucket_t; l : lba_t; p : ppa_t);
begin
  assert !parked.valid "parked insert overwritten";
  parked.valid := true;
  parked.bucket := b;
  parked.lba := l;
  parked.ppa := p;
end;

-- Response leaves the bank
procedure respond(op : op_rec);
begin
  assert op.seq + 1 > last_response "responses out of order";
  last_response := op.seq + 1;

  switch op.kind
  case K_LOOKUP:
    assert op.value = op.expect "lookup missed an earlier write of its bucket";
  case K_RELOCATION:
    if op.status = ST_APPLIED then
      assert op.expect = op.old "relocation applied against a different PPA";
    else
      assert op.value = op.expect "relocation compared against a stale PPA";
      if op.expect = op.old then
        assert op.status = ST_MISS "relocation rejected a matching PPA";
        -- A miss leaves the decision to DRAM, so the reference drops it
        if writer[op.lba] = op.seq + 1 then
          ref[op.lba] := op.expect;
        end;
      end;
    end;
  else
  end;
end;

-- Insert written at edge 8
procedure insert_write(op : op_rec);
var b : bucket_t;
    a : run_t;
    room : boolean;
begin
  b := bucket_of(op.lba);
  room := true;
  switch op.plan
  case PLAN_ACTIVE:
    assert sealed[b] < RUNS & op.target = active_run(b) "active row moved under an insert";
  case PLAN_NEW_ROW:
    sealed[b] := sealed[b] + 1;
    room := sealed[b] < RUNS;
  case PLAN_NO_ROW:
    room := sealed[b] < RUNS;
  end;
  if room then
    a := active_run(b);
    if op.plan != PLAN_ACTIVE then
      assert !rows[b][a].valid "insert into a used row";
    end;
    write_row(b, a, op.lba, op.ppa);
  else
    park(b, op.lba, op.ppa);
  end;
end;

-- SRAM read at edge 4 and the decision that edges 5 to 7 carry
procedure read_request(var op : op_rec);
var b : bucket_t;
    a : run_t;
    found : boolean;
    value : ppa_t;
    inserts : boolean;
begin
  b := bucket_of(op.lba);
  found := newest_match(b, op.lba, value);
  inserts := op.kind = K_UPDATE | op.kind = K_INSERT;

  switch op.kind
  case K_LOOKUP:
    if found then
      op.status := ST_HIT;
      op.value := value;
    else
      op.status := ST_MISS;
      op.value := dram[op.lba];
    end;
  case K_RELOCATION:
    if found & value = op.old then
      op.status := ST_APPLIED;
      inserts := true;
    elsif found then
      op.status := ST_REJECTED;
      op.value := value;
    else
      op.status := ST_MISS;
      op.value := dram[op.lba];
    end;
  case K_UPDATE:
    op.status := ST_DONE;
  else
  end;

  if inserts then
    if sealed[b] = RUNS then
      op.plan := PLAN_NO_ROW;
    else
      a := active_run(b);
      if !rows[b][a].valid | rows[b][a].lba = op.lba then
        op.plan := PLAN_ACTIVE;
        op.target := a;
      else
        op.plan := PLAN_NEW_ROW;
      end;
    end;
  end;

  op.claim := false;
  if writes(op.kind) & sealed[b] + 1 >= RUNS then
    park_claimed := true;
    op.claim := true;
  end;
end;

-- Fence seals every non-empty active row and marks what the flush waits for
procedure fence();
var a : run_t;
begin
  for b : bucket_t do
    if sealed[b] < RUNS then
      a := active_run(b);
      if rows[b][a].valid then
        sealed[b] := sealed[b] + 1;
      end;
    end;
    flush_rows[b] := sealed[b];
  end;
  parked_flush := parked.valid;
  fence_active := true;
end;

procedure pop_queue();
begin
  for k : 0..QUEUE - 1 do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    end;
  end;
  queue_count := queue_count - 1;
  clear_op(queue[queue_count]);
end;

-- Rows the merger has merged go to DRAM, oldest first
procedure merge_into_dram();
begin
  for k : run_t do
    if k < stub_count then
      if stub_rows[k].valid then
        dram[stub_rows[k].lba] := stub_rows[k].ppa;
      end;
    end;
  end;
end;

function quiescent() : boolean;
begin
  if arrivals < OPS | queue_count > 0 | !pipeline_empty() then
    return false;
  end;
  if parked.valid | park_claimed | fence_active then
    return false;
  end;
  if merge_read.pending | merge_read.active | retire.active | stub != STUB_IDLE then
    return false;
  end;
  for b : bucket_t do
    if offered(b) then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for k : 0..QUEUE - 1 do
    clear_op(queue[k]);
  end;
  queue_count := 0;
  for s : stage_t do
    clear_op(stages[s]);
  end;

  for b : bucket_t do
    for r : run_t do
      clear_entry(rows[b][r]);
    end;
    oldest[b] := 0;
    sealed[b] := 0;
    flush_rows[b] := 0;
  end;
  undefine parked;
  parked.valid := false;
  park_claimed := false;
  fence_active := false;
  parked_flush := false;

  undefine merge_read;
  merge_read.pending := false;
  merge_read.active := false;
  undefine retire;
  retire.active := false;

  stub := STUB_IDLE;
  undefine stub_bucket;
  undefine stub_count;
  undefine stub_rows;

  arrivals := 0;
  fences_left := FENCES;
  fence_seen := false;
  last_response := 0;
  for l : lba_t do
    ref[l] := 0;
    writer[l] := 0;
    dram[l] := 0;
    after_fence[l] := false;
  end;
  idle_phase := false;
end;

function lba_of(index : 0..2) : lba_t;
begin
  switch index
  case 0:
    return LBA_A;
  case 1:
    return LBA_B;
  else
    return LBA_C;
  end;
end;

-- Crossbar requests the model can send: 0 none, 1 to 3 lookups, 4 to 7
-- updates, 8 to 10 relocations of A, 11 an insert of A, 12 a fence. B and C
-- are only written with PPA 1, because they serve to fill rows.
procedure decode_choice(choice : choice_t; var kind : kind_t; var l : lba_t;
                        var p : ppa_t; var o : ppa_t);
begin
  l := LBA_A;
  p := 0;
  o := 0;
  switch choice
  case 0:
    kind := K_NONE;
  case 1, 2, 3:
    kind := K_LOOKUP;
    l := lba_of(choice - 1);
  case 4, 5:
    kind := K_UPDATE;
    p := choice - 3;
  case 6, 7:
    kind := K_UPDATE;
    l := lba_of(choice - 5);
    p := 1;
  case 8:
    kind := K_RELOCATION;
    p := 1;
  case 9:
    kind := K_RELOCATION;
    o := 1;
    p := 2;
  case 10:
    kind := K_RELOCATION;
    o := 2;
    p := 1;
  case 11:
    kind := K_INSERT;
    p := 1;
  else
    kind := K_FENCE;
  end;
end;

-- The front end holds a lookup or relocation of an LBA with a relocation
-- still undecided
function relocation_pending(l : lba_t) : boolean;
begin
  for k : 0..QUEUE - 1 do
    if k < queue_count & queue[k].kind = K_RELOCATION & queue[k].lba = l then
      return true;
    end;
  end;
  for s : stage_t do
    if stages[s].kind = K_RELOCATION & stages[s].lba = l then
      return true;
    end;
  end;
  return false;
end;

function arrival_allowed(choice : choice_t) : boolean;
var kind : kind_t;
    l : lba_t;
    p : ppa_t;
    o : ppa_t;
begin
  if choice = 0 then
    return true;
  end;
  if arrivals = OPS | queue_count = QUEUE then
    return false;
  end;
  decode_choice(choice, kind, l, p, o);
  if kind = K_FENCE then
    return fences_left > 0;
  end;
  if kind = K_LOOKUP | kind = K_RELOCATION then
    return READS & !relocation_pending(l);
  end;
  return true;
end;

-- One clock edge, with the crossbar's request and the merger's pulse
-- (0 none, 1 and 2 read bucket 0 and 1, 3 retire) as inputs
ruleset choice : choice_t; merger : 0..3 do
  rule "clock edge"
    arrival_allowed(choice)
    & (merger = 0
       | merger = 1 & stub = STUB_IDLE & offered(0)
       | merger = 2 & stub = STUB_IDLE & offered(1)
       | merger = 3 & stub = STUB_HOLDING)
  ==>
  var kind : kind_t;
      l : lba_t;
      p : ppa_t;
      o : ppa_t;
      slot_taken : boolean;
      head_reads : boolean;
      write_parked : boolean;
      b : bucket_t;
      a : run_t;
      leaving : op_rec;
      head : op_rec;
  begin
    decode_choice(choice, kind, l, p, o);

    -- Give the SRAM slot from the registered state
    slot_taken := writes(stages[7].kind);
    if MERGE_BEHIND_STOP & queue_count > 0 & queue[0].kind != K_FENCE then
      b := bucket_of(queue[0].lba);
      slot_taken := slot_taken | bucket_busy(b) | park_stop(queue[0].kind, b);
    end;

    if !slot_taken & retire.active & retire.done < retire.count then
      slot_taken := true;
      b := retire.bucket;
      clear_entry(rows[b][(oldest[b] + retire.done) % RUNS]);
      retire.done := retire.done + 1;
    end;

    write_parked := false;
    if !slot_taken & parked.valid then
      if sealed[parked.bucket] < RUNS & !(retire.active & retire.bucket = parked.bucket) then
        slot_taken := true;
        write_parked := true;
      end;
    end;

    if !slot_taken & merge_read.active then
      slot_taken := true;
      b := merge_read.bucket;
      stub_rows[merge_read.index] := rows[b][(oldest[b] + merge_read.index) % RUNS];
      stub_count := merge_read.index + 1;
      merge_read.index := merge_read.index + 1;
      if merge_read.index = merge_read.count then
        merge_read.active := false;
        undefine merge_read.bucket;
        undefine merge_read.index;
        undefine merge_read.count;
        stub := STUB_HOLDING;
      end;
    end;

    head_reads := false;
    if queue_count > 0 & queue[0].kind != K_FENCE & !slot_taken then
      b := bucket_of(queue[0].lba);
      head_reads := !bucket_busy(b) & !park_stop(queue[0].kind, b);
    end;
    if head_reads then
      head := queue[0];
      read_request(head);
      pop_queue();
    end;

    -- Respond and write the oldest operation at edge 8
    leaving := stages[7];
    for s := 7 to 5 by -1 do
      stages[s] := stages[s - 1];
    end;
    if head_reads then
      stages[4] := head;
    else
      clear_op(stages[4]);
    end;
    if leaving.kind != K_NONE then
      if responds(leaving.kind) then
        respond(leaving);
      end;
      if leaving.kind = K_UPDATE | leaving.kind = K_INSERT | leaving.status = ST_APPLIED then
        insert_write(leaving);
      end;
      if leaving.claim then
        park_claimed := false;
      end;
    end;

    -- Write the parked insert into the row a retire has freed
    if write_parked then
      b := parked.bucket;
      a := active_run(b);
      assert !rows[b][a].valid "parked insert into a used row";
      write_row(b, a, parked.lba, parked.ppa);
      if parked_flush then
        sealed[b] := sealed[b] + 1;
        flush_rows[b] := sealed[b];
      end;
      parked_flush := false;
      undefine parked;
      parked.valid := false;
    end;

    -- Update run control with the last retired row
    if retire.active & retire.done = retire.count then
      b := retire.bucket;
      assert retire.count <= sealed[b] "retire of an unsealed row";
      oldest[b] := (oldest[b] + retire.count) % RUNS;
      if RETIRE_FROM_PULSE then
        sealed[b] := retire.sealed_at_pulse - retire.count;
      else
        sealed[b] := sealed[b] - retire.count;
      end;
      if flush_rows[b] > retire.count then
        flush_rows[b] := flush_rows[b] - retire.count;
      else
        flush_rows[b] := 0;
      end;
      undefine retire;
      retire.active := false;
    end;

    -- Pass the fence once every earlier request has written
    if queue_count > 0 & !head_reads then
      if queue[0].kind = K_FENCE & (pipeline_empty() | FENCE_EARLY) then
        fence();
        pop_queue();
      end;
    end;

    -- Start a merge read behind a retire
    if merge_read.pending & !retire.active then
      b := merge_read.bucket;
      merge_read.pending := false;
      stub_count := 0;
      undefine stub_rows;
      if sealed[b] = 0 then
        undefine merge_read;
        merge_read.pending := false;
        merge_read.active := false;
        stub := STUB_HOLDING;
      else
        merge_read.active := true;
        merge_read.index := 0;
        merge_read.count := sealed[b];
      end;
    end;

    -- Take the merger's pulses
    if merger = 1 | merger = 2 then
      stub := STUB_READING;
      stub_bucket := merger - 1;
      merge_read.pending := true;
      merge_read.bucket := merger - 1;
    elsif merger = 3 then
      assert !retire.active "retire while another retire runs";
      merge_into_dram();
      if stub_count > 0 then
        retire.active := true;
        retire.bucket := stub_bucket;
        retire.done := 0;
        retire.count := stub_count;
        if RETIRE_FROM_PULSE then
          retire.sealed_at_pulse := sealed[stub_bucket];
        end;
      end;
      stub := STUB_IDLE;
      undefine stub_bucket;
      undefine stub_count;
      undefine stub_rows;
    end;

    -- Signal flush done
    if fence_active & flush_rows[0] = 0 & flush_rows[1] = 0 & !parked_flush then
      for x : lba_t do
        if !after_fence[x] then
          assert dram[x] = ref[x] "flush ended before an earlier write reached DRAM";
        end;
      end;
      fence_active := false;
    end;

    -- Queue the crossbar's request
    if kind != K_NONE then
      alias q : queue[queue_count] do
        q.kind := kind;
        q.seq := arrivals;
        if kind != K_FENCE then
          q.lba := l;
          q.expect := ref[l];
          if kind != K_LOOKUP then
            q.ppa := p;
          end;
          if kind = K_RELOCATION then
            q.old := o;
          end;
          if kind = K_UPDATE | kind = K_INSERT | kind = K_RELOCATION & ref[l] = o then
            ref[l] := p;
            writer[l] := arrivals + 1;
            if fence_seen then
              after_fence[l] := true;
            end;
          end;
        else
          fences_left := fences_left - 1;
          fence_seen := true;
        end;
      end;
      queue_count := queue_count + 1;
      arrivals := arrivals + 1;
    end;
  end;
end;

-- A finished bank idles. The phase bit keeps the deadlock check from
-- taking the end of a run for a stall.
rule "quiescent"
  quiescent()
==>
var value : ppa_t;
begin
  for x : lba_t do
    if newest_match(bucket_of(x), x, value) then
      assert value = ref[x] "journal lost a write";
    else
      assert dram[x] = ref[x] "DRAM lost a write";
    end;
  end;
  idle_phase := !idle_phase;
end;

invariant "rows past the active row are empty"
  forall b : bucket_t do
    forall k : run_t do
      k > sealed[b] -> !rows[b][(oldest[b] + k) % RUNS].valid
    end
  end;

invariant "park claim matches the pipeline"
  park_claimed = exists s : stage_t do stages[s].kind != K_NONE & stages[s].claim end;
