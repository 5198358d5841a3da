const
  QP_COUNT: 2;
  SLOTS: 3;
  DECISION_DELAY: 3;
  STAGE_WORDS: 2;
  PSN_SPAN: 2;

type
  qp_t: 0..QP_COUNT-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  psn_t: 0..PSN_SPAN-1;
  words_t: 0..STAGE_WORDS;
  staging_id_t: 0..1;
  countdown_t: 0..DECISION_DELAY+1;
  opcode_t: enum { FIRST, MIDDLE, LAST, ONLY };

  row_t: record
    expected: psn_t;
    open: boolean;
    in_message: boolean;
    write_pointer: words_t;
    staging: staging_id_t;
  end;

  fragment_t: record
    qp: qp_t;
    psn: psn_t;
    opcode: opcode_t;
    countdown: countdown_t;
    row: row_t;
    retry: boolean;
    written: boolean;
  end;

var
  table: array[qp_t] of row_t;
  golden: array[qp_t] of row_t;
  fragments: array[slot_t] of fragment_t;
  fragment_count: slot_count_t;
  last_valid: boolean;
  last_qp: qp_t;
  last_row: row_t;
  busy: boolean;

function next_row(r: row_t; f: fragment_t; good: boolean): row_t;
var
  n: row_t;
  starts: boolean;
  ends: boolean;
begin
  n := r;
  starts := f.opcode = FIRST | f.opcode = ONLY;
  ends := f.opcode = LAST | f.opcode = ONLY;
  if !good | f.psn != r.expected | starts = r.in_message then
    return n;
  end;
  if !n.open then
    n.open := true;
    n.staging := (n.staging + 1) % 2;
    n.write_pointer := 0;
  end;
  n.write_pointer := n.write_pointer + 1;
  n.expected := (n.expected + 1) % PSN_SPAN;
  n.in_message := !ends;
  if ends | n.write_pointer = STAGE_WORDS then
    n.open := false;
    n.write_pointer := 0;
  end;
  return n;
end;

procedure remove_head();
begin
  for s: slot_t do
    if s + 1 < fragment_count then
      fragments[s] := fragments[s + 1];
    end;
  end;
  fragment_count := fragment_count - 1;
  undefine fragments[fragment_count];
end;

startstate
begin
  undefine fragments;
  undefine last_qp;
  undefine last_row;
  for q: qp_t do
    table[q].expected := 0;
    table[q].open := false;
    table[q].in_message := false;
    table[q].write_pointer := 0;
    table[q].staging := 0;
  end;
  golden := table;
  fragment_count := 0;
  last_valid := false;
  busy := false;
end;

-- one core cycle. The inputs are: does a header arrive (and its QP, PSN,
-- opcode and whether its early reservation is refused), and the ICRC verdict
-- of a fragment that decides in this cycle.
ruleset start: boolean; q: qp_t; in_order: boolean; opcode: opcode_t; refused: boolean; good: boolean do
  rule "cycle"
    (start -> (!busy & fragment_count < SLOTS))
    & (!start -> (q = 0 & in_order & opcode = FIRST & !refused))
    & (!(fragment_count > 0 & fragments[0].countdown = 0 & fragments[0].written) -> good)
  ==>
  var
    f: fragment_t;
    r: row_t;
    decided: boolean;
    decided_qp: qp_t;
    decided_row: row_t;
    writing: boolean;
  begin
    decided := false;
    undefine decided_qp;
    undefine decided_row;

    -- decision, once the verdict is in and the words are written
    if fragment_count > 0 then
      if fragments[0].countdown = 0 & fragments[0].written then
        f := fragments[0];
        if last_valid & last_qp = f.qp then
          r := last_row;
        else
          r := f.row;
        end;
        if r != golden[f.qp] then
          error "decision sees a stale row";
        end;
        r := next_row(golden[f.qp], f, good);
        golden[f.qp] := r;
        table[f.qp] := r;
        last_valid := true;
        last_qp := f.qp;
        last_row := r;
        decided := true;
        decided_qp := f.qp;
        decided_row := r;
        remove_head();
      end;
    end;

    -- decision bypass into every waiting fragment of the same QP
    if decided then
      for s: slot_t do
        if s < fragment_count then
          if fragments[s].qp = decided_qp then
            fragments[s].row := decided_row;
          end;
        end;
      end;
    end;

    -- reservation and writer, one fragment a cycle in fragment order, into
    -- the fragment's own pages. A refused early request is made again once
    -- every earlier fragment has decided, and later fragments wait.
    writing := true;
    for s: slot_t do
      if s < fragment_count & writing then
        if !fragments[s].written then
          writing := false;
          if !fragments[s].retry | s = 0 then
            fragments[s].written := true;
          end;
        end;
      end;
    end;

    -- countdown to the ICRC verdict
    for s: slot_t do
      if s < fragment_count then
        if fragments[s].countdown > 0 then
          fragments[s].countdown := fragments[s].countdown - 1;
        end;
      end;
    end;

    -- header parse reads the context row, one word of payload follows
    if busy then
      busy := false;
    elsif start then
      undefine f;
      f.qp := q;
      if in_order then
        f.psn := table[q].expected;
      else
        f.psn := (table[q].expected + 1) % PSN_SPAN;
      end;
      f.opcode := opcode;
      f.countdown := DECISION_DELAY + 1;
      if decided & decided_qp = q then
        f.row := decided_row;
      else
        f.row := table[q];
      end;
      f.retry := refused;
      f.written := false;
      fragments[fragment_count] := f;
      fragment_count := fragment_count + 1;
      busy := true;
    end;
  end;
end;

invariant "table follows every decision"
  forall q: qp_t do
    table[q] = golden[q]
  end;

invariant "waiting fragments hold the current row"
  forall s: slot_t do
    s >= fragment_count | fragments[s].row = golden[fragments[s].qp]
  end;
