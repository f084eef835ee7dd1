-- Write pick and replay sequencer, cycle by cycle

const
  BANKS: 6;
  ROWS: 3;
  HALF_WORDS: BANKS * ROWS;
  GROUP: 3;
  ENTRIES: 4;
  READS: 2;
  REQUEST_CREDITS: 2;
  FIFO_WORDS: 4;
  DESCRIPTORS: 4;
  REVISION_B: false;
  WAIT_LIMIT: 16;
  FIFO_LEVEL: 2;

type
  address_t: 0..HALF_WORDS-1;
  fill_t: 0..HALF_WORDS;
  width_t: 0..GROUP;
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  reads_t: 0..READS;

  -- bands are counted from the read band, parts from the oldest part that is
  -- not yet complete
  lead_t: -1..3;
  part_t: 0..ENTRIES+1;
  avail_t: -6..8;

  entry_r: record
    skip: boolean;
    last: boolean;
    lead: lead_t;
    address: address_t;
    part: part_t;
    dead: boolean;
  end;

  request_r: record
    seam: boolean;
    address: address_t;
    words: width_t;
  end;

  descriptor_r: record
    seam: boolean;
    width: width_t;
    cut: boolean;
  end;

var
  queue: array [0..ENTRIES-1] of entry_r;
  queued: 0..ENTRIES;
  closed_parts: part_t;
  refused: 0..WAIT_LIMIT;
  bank_taken: boolean;

  read_half: half_t;
  requests: array [0..REQUEST_CREDITS-1] of request_r;
  pending: 0..REQUEST_CREDITS;
  read_pointer: width_t;
  fifo_level: 0..FIFO_WORDS;

  store: array [half_t] of array [address_t] of boolean;

  parser_lead: lead_t;
  parser_fill: fill_t;
  parser_left: width_t;
  descriptors: array [0..DESCRIPTORS-1] of descriptor_r;
  described: 0..DESCRIPTORS;

  generator_fill: fill_t;
  parts_complete: avail_t;

------------------------------------------------------------------------
-- common functions

function Bank(address: address_t): bank_t;
begin
  return address % BANKS;
end;

function HalfOf(lead: lead_t): half_t;
begin
  return (read_half + lead + 2) % 2;
end;

-- stripe band hold on the 2-bit field
function BandAccepted(lead: lead_t): boolean;
begin
  return (lead + 4) % 4 <= 1;
end;

function PendingSeams(): 0..REQUEST_CREDITS;
var
  count: 0..REQUEST_CREDITS;
begin
  count := 0;
  for i: 0..REQUEST_CREDITS-1 do
    if i < pending then
      if requests[i].seam then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function PartQueued(part: part_t): boolean;
begin
  for i: 0..ENTRIES-1 do
    if i < queued then
      if queue[i].part = part then
        return true;
      end;
    end;
  end;
  return false;
end;

-- parts complete that the generator has not walked yet, as the part_done count
-- tells it
function CompleteCount(): avail_t;
begin
  return parts_complete;
end;

procedure PushEntry(skip: boolean; last: boolean; address: address_t);
begin
  alias entry: queue[queued] do
    entry.skip := skip;
    entry.last := last;
    entry.lead := parser_lead;
    if skip then
      undefine entry.address;
    else
      entry.address := address;
    end;
    entry.part := closed_parts;
    entry.dead := false;
  end;
  queued := queued + 1;
  if last then
    closed_parts := closed_parts + 1;
  end;
end;

procedure PopEntry(index: 0..ENTRIES-1);
begin
  for i: 0..ENTRIES-1 do
    if i >= index & i + 1 < ENTRIES then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[ENTRIES-1];
  queued := queued - 1;
end;

procedure PushDescriptor(seam: boolean; width: width_t; cut: boolean);
begin
  descriptors[described].seam := seam;
  if seam then
    undefine descriptors[described].width;
    undefine descriptors[described].cut;
  else
    descriptors[described].width := width;
    descriptors[described].cut := cut;
  end;
  described := described + 1;
end;

procedure PopDescriptor();
begin
  for i: 0..DESCRIPTORS-1 do
    if i + 1 < DESCRIPTORS then
      descriptors[i] := descriptors[i + 1];
    end;
  end;
  undefine descriptors[DESCRIPTORS-1];
  described := described - 1;
end;

procedure PushRequest(seam: boolean; address: address_t; words: width_t);
begin
  requests[pending].seam := seam;
  if seam then
    undefine requests[pending].address;
    undefine requests[pending].words;
  else
    requests[pending].address := address;
    requests[pending].words := words;
  end;
  pending := pending + 1;
end;

procedure PopRequest();
begin
  for i: 0..REQUEST_CREDITS-1 do
    if i + 1 < REQUEST_CREDITS then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUEST_CREDITS-1];
  pending := pending - 1;
  read_pointer := 0;
end;

-- report parts in the order received
procedure CompleteParts();
begin
  while closed_parts > 0 & !PartQueued(0) do
    parts_complete := parts_complete + 1;
    closed_parts := closed_parts - 1;
    for i: 0..ENTRIES-1 do
      if i < queued then
        queue[i].part := queue[i].part - 1;
      end;
    end;
  end;
end;

-- the part at the tail of the descriptors is still being written
function OpenPart(): boolean;
begin
  return parser_left > 0;
end;

------------------------------------------------------------------------
-- environment choices: parser, generator and merge

const
  PARSER_IDLE: 0;
  PARSER_WORD: 1;
  PARSER_PART: 2;
  PARSER_BAND: 3;
  PARSER_CUT: 4;

  GENERATOR_IDLE: 0;
  GENERATOR_NEXT: 1;
  GENERATOR_FREE: 2;

function ParserAllowed(action: 0..4): boolean;
var
  can_write: boolean;
begin
  -- the dispatcher holds words three bands ahead
  can_write := queued < ENTRIES & parser_lead <= 2;
  switch action
  case PARSER_IDLE:
    return true;
  case PARSER_WORD:
    return parser_left > 0 & can_write;
  case PARSER_PART:
    return parser_left = 0 & parser_fill + GROUP <= HALF_WORDS & described < DESCRIPTORS & can_write;
  case PARSER_BAND:
    return parser_left = 0 & parser_lead <= 2 & described < DESCRIPTORS;
  else
    -- a cut closes the open part, or an empty part, with a skip
    return can_write & (parser_left > 0 |
                        (parser_fill + GROUP <= HALF_WORDS & described < DESCRIPTORS));
  end;
end;

function GeneratorAllowed(action: 0..2): boolean;
begin
  switch action
  case GENERATOR_IDLE:
    return true;
  case GENERATOR_NEXT:
    if described = 0 | pending = REQUEST_CREDITS then
      return false;
    end;
    if descriptors[0].seam then
      return CompleteCount() >= 0;
    end;
    return !descriptors[0].cut & CompleteCount() > 0;
  else
    if described = 0 then
      return false;
    end;
    if descriptors[0].seam then
      return false;
    end;
    -- only a part whose last word or skip has been sent
    return !(described = 1 & OpenPart());
  end;
end;

------------------------------------------------------------------------
-- one clock cycle

ruleset parser_action: 0..4; generator_action: 0..2; drained: 0..READS do
  rule "cycle"
    ParserAllowed(parser_action) & GeneratorAllowed(generator_action) & drained <= fifo_level
  ==>
  var
    reads: reads_t;
    busy: array [bank_t] of boolean;
    picked: 0..ENTRIES;
    refused_now: boolean;
    address: address_t;
    half: half_t;
    width: width_t;
    base: fill_t;
    taken: boolean;
    generator_half: half_t;
  begin
    -- reads of this cycle, consecutive words of the head request
    reads := 0;
    if pending > 0 then
      if !requests[0].seam then
        reads := READS;
        if reads > requests[0].words - read_pointer then
          reads := requests[0].words - read_pointer;
        end;
        if reads > FIFO_WORDS - fifo_level then
          reads := FIFO_WORDS - fifo_level;
        end;
      end;
    end;

    -- revision B: the oldest write takes its bank ahead of the read
    taken := false;
    if REVISION_B & refused >= WAIT_LIMIT & fifo_level >= FIFO_LEVEL & queued > 0 then
      if queue[0].lead = 0 & !queue[0].skip then
        for i: 0..READS-1 do
          if i < reads then
            if Bank(requests[0].address + read_pointer + i) = Bank(queue[0].address) then
              reads := i;
              taken := true;
            end;
          end;
        end;
      end;
    end;
    bank_taken := taken;

    for b: bank_t do
      busy[b] := false;
    end;
    for i: 0..READS-1 do
      if i < reads then
        busy[Bank(requests[0].address + read_pointer + i)] := true;
      end;
    end;

    -- pick the oldest skip, or write that its band and the busy mask allow
    picked := ENTRIES;
    if taken then
      picked := 0;
    end;
    for i: 0..ENTRIES-1 do
      if picked = ENTRIES & i < queued then
        if queue[i].skip then
          picked := i;
        elsif BandAccepted(queue[i].lead) then
          if queue[i].lead = 1 then
            picked := i;
          elsif !busy[Bank(queue[i].address)] then
            picked := i;
          end;
        end;
      end;
    end;

    refused_now := false;
    if queued > 0 then
      if !queue[0].skip & queue[0].lead = 0 then
        refused_now := busy[Bank(queue[0].address)];
      end;
    end;

    -- issue the reads
    for i: 0..READS-1 do
      if i < reads then
        address := requests[0].address + read_pointer + i;
        if !store[read_half][address] then
          error "read of a word before its write";
        end;
        store[read_half][address] := false;
      end;
    end;
    fifo_level := fifo_level + reads;
    if pending > 0 then
      if !requests[0].seam then
        read_pointer := read_pointer + reads;
        if read_pointer = requests[0].words then
          PopRequest();
        end;
      end;
    end;

    -- retire the picked write in the same cycle
    if picked < ENTRIES then
      alias entry: queue[picked] do
        if !entry.skip then
          if entry.lead < 0 | entry.lead > 1 then
            error "write taken outside its read band and the next";
          end;
          if entry.lead = 0 & busy[Bank(entry.address)] then
            error "bank read and written in one cycle";
          end;
          half := HalfOf(entry.lead);
          if store[half][entry.address] then
            error "write lands on a word that is not yet read";
          end;
          for i: 0..ENTRIES-1 do
            if i < picked then
              if !queue[i].skip & queue[i].address = entry.address & HalfOf(queue[i].lead) = half then
                error "writes to one word out of arrival order";
              end;
            end;
          end;
          if !entry.dead then
            store[half][entry.address] := true;
          end;
        end;
      end;
      PopEntry(picked);
      CompleteParts();
    end;

    -- seam at the head, after the reads of the requests before it
    if pending > 0 then
      if requests[0].seam then
        for a: address_t do
          if store[read_half][a] then
            error "seam leaves a word of the old band unread";
          end;
        end;
        read_half := 1 - read_half;
        for i: 0..ENTRIES-1 do
          if i < queued then
            queue[i].lead := queue[i].lead - 1;
            if queue[i].lead < 0 then
              error "write left behind its read band";
            end;
          end;
        end;
        parser_lead := parser_lead - 1;
        PopRequest();
      end;
    end;

    fifo_level := fifo_level - drained;

    -- refusal streak of the oldest write
    if refused_now then
      if refused < WAIT_LIMIT then
        refused := refused + 1;
      end;
    else
      refused := 0;
    end;

    -- parser and dispatcher
    switch parser_action
    case PARSER_WORD:
      PushEntry(false, parser_left = 1, parser_fill - parser_left);
      parser_left := parser_left - 1;
    case PARSER_PART:
      PushDescriptor(false, GROUP, false);
      parser_fill := parser_fill + GROUP;
      PushEntry(false, false, parser_fill - GROUP);
      parser_left := GROUP - 1;
    case PARSER_BAND:
      PushDescriptor(true, 0, false);
      parser_lead := parser_lead + 1;
      parser_fill := 0;
    case PARSER_CUT:
      if parser_left > 0 then
        descriptors[described - 1].cut := true;
      else
        PushDescriptor(false, GROUP, true);
        parser_fill := parser_fill + GROUP;
      end;
      PushEntry(true, true, 0);
      parser_left := 0;
    end;

    -- timing generator
    generator_half := (read_half + PendingSeams()) % 2;
    switch generator_action
    case GENERATOR_NEXT:
      if descriptors[0].seam then
        PushRequest(true, 0, 0);
        generator_fill := 0;
      else
        PushRequest(false, generator_fill, descriptors[0].width);
        generator_fill := generator_fill + descriptors[0].width;
        parts_complete := parts_complete - 1;
      end;
      PopDescriptor();
    case GENERATOR_FREE:
      base := generator_fill;
      width := descriptors[0].width;
      for a: address_t do
        if a >= base & a < base + width then
          store[generator_half][a] := false;
          for i: 0..ENTRIES-1 do
            if i < queued then
              if !queue[i].skip & queue[i].address = a & queue[i].lead = PendingSeams() then
                queue[i].dead := true;
              end;
            end;
          end;
        end;
      end;
      generator_fill := generator_fill + width;
      parts_complete := parts_complete - 1;
      PopDescriptor();
    end;
  end;
end;

------------------------------------------------------------------------

startstate "core reset"
begin
  undefine queue;
  queued := 0;
  closed_parts := 0;
  refused := 0;
  bank_taken := false;
  read_half := 0;
  undefine requests;
  pending := 0;
  read_pointer := 0;
  fifo_level := 0;
  for h: half_t do
    for a: address_t do
      store[h][a] := false;
    end;
  end;
  parser_lead := 0;
  parser_fill := 0;
  parser_left := 0;
  undefine descriptors;
  described := 0;
  generator_fill := 0;
  parts_complete := 0;
end;

------------------------------------------------------------------------
-- properties

invariant "oldest write never refused three cycles in a row"
  refused <= 2;

cover "write refused by a read of its bank, or taking it"
  refused > 0 | bank_taken;

cover "write refused two cycles in a row"
  REVISION_B | refused = 2;

cover "write held by the band hold"
  queued > 0 & queue[0].lead = 2;

cover "part closed while an older part still waits"
  closed_parts >= 2 & !PartQueued(1) & PartQueued(0);


cover "reads held by a full output FIFO"
  fifo_level = FIFO_WORDS & pending > 0 & !requests[0].seam;

cover "write takes its bank ahead of a read"
  !REVISION_B | bank_taken;
