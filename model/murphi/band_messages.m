-- Band store messages

const
  STRIPES: 2;
  HALF_WORDS: 4;
  WIDE: 2;
  MAX_LINES: 3;
  SHAPES: 2;
  QUEUE_ENTRIES: 1;
  REQUEST_CREDITS: 2;
  MERGE_PARTS: 2;

type
  stripe_t: 0..STRIPES-1;
  stripe_or_end_t: 0..STRIPES;
  list_t: scalarset(2);
  line_t: 0..MAX_LINES-1;
  count_t: 0..MAX_LINES;
  half_t: 0..1;
  address_t: 0..HALF_WORDS-1;
  fill_t: 0..HALF_WORDS;
  width_t: 0..WIDE;
  offset_t: 0..WIDE-1;
  shape_t: 0..SHAPES-1;
  parts_t: -8..8;

  -- Bands are counted from the band that the generator walks, so the state does
  -- not repeat for every band number. The 2-bit hardware field is the count
  -- modulo 4, and only differences between bands and the half reach the logic.
  band_t: -7..7;

  list_state_t: enum { LIST_FREE, LIST_WAITING, LIST_WALKING };

  list_r: record
    state: list_state_t;
    count: count_t;
    shape: array [line_t] of shape_t;
    received: count_t;
    dropped: boolean;
    started: boolean;
    cut_parts: array [stripe_t] of boolean;
    cut_open: boolean;
  end;

  -- a band holds lines of one frame only, so the line names a word's owner
  word_r: record
    full: boolean;
    line: line_t;
    offset: offset_t;
  end;

  entry_r: record
    skip: boolean;
    last: boolean;
    band: band_t;
    address: address_t;
    line: line_t;
    offset: offset_t;
    dead: boolean;
  end;

  request_r: record
    seam: boolean;
    address: address_t;
    words: width_t;
    line: line_t;
  end;

  stripe_r: record
    queue: array [0..QUEUE_ENTRIES-1] of entry_r;
    queued: 0..QUEUE_ENTRIES;
    read_band: band_t;
    requests: array [0..REQUEST_CREDITS-1] of request_r;
    pending: 0..REQUEST_CREDITS;
    read_offset: offset_t;
    store: array [half_t] of array [address_t] of word_r;
  end;

  merge_part_r: record
    stripe: stripe_t;
    line: line_t;
    words: width_t;
  end;

  parser_phase_t: enum { PARSE_HUNT, PARSE_PIXELS, PARSE_CLOSE };
  generator_phase_t: enum { GEN_IDLE, GEN_LINE, GEN_SEAM, GEN_PART };

var
  lists: array [list_t] of list_r;
  stripes: array [stripe_t] of stripe_r;
  walk_half: half_t;

  parser_phase: parser_phase_t;
  parser_next: list_t;
  parser_list: list_t;
  parser_line: line_t;
  parser_count: count_t;
  parser_shape: shape_t;
  parser_stripe: stripe_t;
  parser_word: offset_t;
  parser_placed: boolean;
  parser_band: band_t;
  parser_fill: array [stripe_t] of fill_t;
  parser_band_used: boolean;
  write_credits: array [stripe_t] of 0..QUEUE_ENTRIES;

  generator_phase: generator_phase_t;
  generator_next: list_t;
  generator_list: list_t;
  generator_line: count_t;
  generator_stripe: stripe_t;
  generator_fill: array [stripe_t] of fill_t;
  generator_band_used: boolean;
  parts_complete: array [stripe_t] of parts_t;
  request_credits: array [stripe_t] of 0..REQUEST_CREDITS;

  merge_parts: array [0..MERGE_PARTS-1] of merge_part_r;
  merge_count: 0..MERGE_PARTS;

------------------------------------------------------------------------
-- shapes, bands and lists

-- line shapes: full width, west stripe only
function Width(shape: shape_t; s: stripe_t): width_t;
begin
  if shape = 0 | s = 0 then
    return WIDE;
  end;
  return 0;
end;

function NextStripe(shape: shape_t; after: stripe_or_end_t): stripe_or_end_t;
begin
  for s: stripe_t do
    if s >= after & Width(shape, s) > 0 then
      return s;
    end;
  end;
  return STRIPES;
end;

-- open a band at a frame start, or when a line does not fit in some stripe
function OpensBand(shape: shape_t; line: count_t; fill: array [stripe_t] of fill_t; used: boolean): boolean;
begin
  if line = 0 then
    return used;
  end;
  for s: stripe_t do
    if fill[s] + Width(shape, s) > HALF_WORDS then
      return true;
    end;
  end;
  return false;
end;

function Half(band: band_t): half_t;
begin
  return (band + 8 + walk_half) % 2;
end;

-- stripe band hold on the 2-bit field
function BandAccepted(band: band_t; read_band: band_t): boolean;
begin
  return (band - read_band + 16) % 4 <= 1;
end;

function OtherList(l: list_t): list_t;
begin
  for other: list_t do
    if other != l then
      return other;
    end;
  end;
  error "no other list";
end;

-- a dropped frame is walked up to the line in progress, if any part of it was sent
function LinesToWalk(l: list_t): count_t;
begin
  if lists[l].dropped then
    if exists s: stripe_t do lists[l].cut_parts[s] end then
      return lists[l].received + 1;
    end;
    return lists[l].received;
  end;
  return lists[l].count;
end;

procedure ClearList(l: list_t);
begin
  lists[l].state := LIST_FREE;
  undefine lists[l].count;
  undefine lists[l].shape;
  undefine lists[l].received;
  undefine lists[l].dropped;
  undefine lists[l].started;
  undefine lists[l].cut_parts;
  undefine lists[l].cut_open;
end;

procedure ClearWord(var word: word_r);
begin
  word.full := false;
  undefine word.line;
  undefine word.offset;
end;

-- mark a part of the walked band that will never be read, so that later writes
-- may land on it
procedure ForgetPart(s: stripe_t; line: line_t);
begin
  for a: address_t do
    if stripes[s].store[walk_half][a].full then
      if stripes[s].store[walk_half][a].line = line then
        ClearWord(stripes[s].store[walk_half][a]);
      end;
    end;
  end;
  for i: 0..QUEUE_ENTRIES-1 do
    if i < stripes[s].queued then
      if !stripes[s].queue[i].skip & stripes[s].queue[i].band = 0 & stripes[s].queue[i].line = line then
        stripes[s].queue[i].dead := true;
      end;
    end;
  end;
end;

------------------------------------------------------------------------
-- queues

procedure PushEntry(s: stripe_t; entry: entry_r);
begin
  assert stripes[s].queued < QUEUE_ENTRIES "write queue overflow";
  stripes[s].queue[stripes[s].queued] := entry;
  stripes[s].queued := stripes[s].queued + 1;
  write_credits[s] := write_credits[s] - 1;
end;

procedure PopEntry(s: stripe_t);
begin
  for i: 0..QUEUE_ENTRIES-1 do
    if i + 1 < QUEUE_ENTRIES then
      stripes[s].queue[i] := stripes[s].queue[i + 1];
    end;
  end;
  undefine stripes[s].queue[QUEUE_ENTRIES-1];
  stripes[s].queued := stripes[s].queued - 1;
  write_credits[s] := write_credits[s] + 1;
end;

procedure PushRequest(s: stripe_t; request: request_r);
begin
  assert stripes[s].pending < REQUEST_CREDITS "request overflow";
  stripes[s].requests[stripes[s].pending] := request;
  stripes[s].pending := stripes[s].pending + 1;
  request_credits[s] := request_credits[s] - 1;
end;

procedure PopRequest(s: stripe_t);
begin
  for i: 0..REQUEST_CREDITS-1 do
    if i + 1 < REQUEST_CREDITS then
      stripes[s].requests[i] := stripes[s].requests[i + 1];
    end;
  end;
  undefine stripes[s].requests[REQUEST_CREDITS-1];
  stripes[s].pending := stripes[s].pending - 1;
  request_credits[s] := request_credits[s] + 1;
end;

procedure PopMergePart();
begin
  for i: 0..MERGE_PARTS-1 do
    if i + 1 < MERGE_PARTS then
      merge_parts[i] := merge_parts[i + 1];
    end;
  end;
  undefine merge_parts[MERGE_PARTS-1];
  merge_count := merge_count - 1;
end;

------------------------------------------------------------------------
-- parser steps

procedure ParserStartLine();
begin
  parser_shape := lists[parser_list].shape[parser_line];
  parser_stripe := NextStripe(parser_shape, 0);
  parser_word := 0;
  parser_placed := false;
end;

-- band of the next word, which places its line if it is the line's first
function WordBand(): band_t;
begin
  if !parser_placed & OpensBand(parser_shape, parser_line, parser_fill, parser_band_used) then
    return parser_band + 1;
  end;
  return parser_band;
end;

-- hold words three bands ahead of any stripe's read band, since the 2-bit field
-- cannot tell four ahead from none
function DispatchAllowed(): boolean;
begin
  for s: stripe_t do
    if (WordBand() - stripes[s].read_band + 16) % 4 = 3 then
      return false;
    end;
  end;
  return true;
end;

-- place a line as its first word leaves
procedure ParserPlaceLine();
begin
  if OpensBand(parser_shape, parser_line, parser_fill, parser_band_used) then
    parser_band := parser_band + 1;
    for s: stripe_t do
      parser_fill[s] := 0;
    end;
  end;
  for s: stripe_t do
    parser_fill[s] := parser_fill[s] + Width(parser_shape, s);
  end;
  parser_band_used := true;
  parser_placed := true;
end;

procedure ParserIdle();
begin
  parser_phase := PARSE_HUNT;
  undefine parser_list;
  undefine parser_line;
  undefine parser_count;
  undefine parser_shape;
  undefine parser_stripe;
  undefine parser_word;
  undefine parser_placed;
end;

------------------------------------------------------------------------
-- generator steps

procedure GeneratorIdle();
begin
  generator_phase := GEN_IDLE;
  undefine generator_list;
  undefine generator_line;
  undefine generator_stripe;
end;

function Walking(): boolean;
begin
  return lists[generator_list].started | lists[generator_list].dropped;
end;

function CutLine(): boolean;
begin
  return lists[generator_list].dropped & generator_line = lists[generator_list].received;
end;

-- the part cut open by a drop is the last part of its line that was sent
function Replayed(): boolean;
begin
  if !lists[generator_list].started then
    return false;
  end;
  if CutLine() & lists[generator_list].cut_open then
    return exists s: stripe_t do s > generator_stripe & lists[generator_list].cut_parts[s] end;
  end;
  return true;
end;

-- move every band count down by one as the walk passes into a new band
procedure GeneratorOpenBand();
begin
  walk_half := 1 - walk_half;
  parser_band := parser_band - 1;
  for s: stripe_t do
    stripes[s].read_band := stripes[s].read_band - 1;
    for i: 0..QUEUE_ENTRIES-1 do
      if i < stripes[s].queued then
        stripes[s].queue[i].band := stripes[s].queue[i].band - 1;
      end;
    end;
    generator_fill[s] := 0;
  end;
  generator_band_used := false;
end;

-- next part of the walked line, leaving out parts of a cut line that were never sent
function NextWalkedStripe(after: stripe_or_end_t): stripe_or_end_t;
var
  next: stripe_or_end_t;
begin
  next := NextStripe(lists[generator_list].shape[generator_line], after);
  if CutLine() then
    while next < STRIPES do
      if lists[generator_list].cut_parts[next] then
        return next;
      end;
      next := NextStripe(lists[generator_list].shape[generator_line], next + 1);
    end;
  end;
  return next;
end;

-- move to the next walked part of the line at or after a stripe, or end the line
procedure GeneratorStepTo(after: stripe_or_end_t);
var
  shape: shape_t;
  next: stripe_or_end_t;
begin
  shape := lists[generator_list].shape[generator_line];
  next := NextWalkedStripe(after);
  if next < STRIPES then
    generator_phase := GEN_PART;
    generator_stripe := next;
  else
    for s: stripe_t do
      generator_fill[s] := generator_fill[s] + Width(shape, s);
    end;
    generator_band_used := true;
    generator_phase := GEN_LINE;
    undefine generator_stripe;
    generator_line := generator_line + 1;
  end;
end;

------------------------------------------------------------------------
-- rule guards, shared with the progress check

function CanDispatchWord(): boolean;
begin
  return parser_phase = PARSE_PIXELS & write_credits[parser_stripe] > 0 & DispatchAllowed();
end;

function CanDispatchSkip(): boolean;
begin
  return parser_phase = PARSE_CLOSE & write_credits[parser_stripe] > 0 & DispatchAllowed();
end;

-- a skip writes no bank, so the band hold does not apply to it
function CanRetire(s: stripe_t): boolean;
begin
  if stripes[s].queued = 0 then
    return false;
  end;
  return stripes[s].queue[0].skip | BandAccepted(stripes[s].queue[0].band, stripes[s].read_band);
end;

-- a stripe sends pixel words only while the merge grants them to its part
function CanRead(s: stripe_t): boolean;
begin
  return stripes[s].pending > 0 & !stripes[s].requests[0].seam &
         merge_count > 0 & merge_parts[0].stripe = s;
end;

function CanCarryOutSeam(s: stripe_t): boolean;
begin
  return stripes[s].pending > 0 & stripes[s].requests[0].seam;
end;

function CanHandOver(): boolean;
begin
  return generator_phase = GEN_IDLE & lists[generator_next].state = LIST_WAITING;
end;

-- a line is placed only once its first part is complete, and so placed by the
-- parser too
function CanStartLine(): boolean;
var
  first: stripe_or_end_t;
begin
  if generator_phase != GEN_LINE then
    return false;
  end;
  if !Walking() then
    return false;
  end;
  if generator_line >= LinesToWalk(generator_list) then
    return true;
  end;
  first := NextWalkedStripe(0);
  return first = STRIPES | parts_complete[first] > 0;
end;

function CanSendSeam(): boolean;
begin
  return generator_phase = GEN_SEAM & request_credits[generator_stripe] > 0;
end;

-- a freed part still waits until it is complete
function CanFree(): boolean;
begin
  if generator_phase != GEN_PART then
    return false;
  end;
  if CutLine() & !lists[generator_list].cut_parts[generator_stripe] then
    return false;
  end;
  return Walking() & !Replayed() & parts_complete[generator_stripe] > 0;
end;

-- a drop can leave the walk waiting at a part that was never sent
function CanPassUnsent(): boolean;
begin
  if generator_phase != GEN_PART then
    return false;
  end;
  return CutLine() & !lists[generator_list].cut_parts[generator_stripe];
end;

function CanRequest(): boolean;
begin
  return generator_phase = GEN_PART & !CanPassUnsent() & Walking() & Replayed() &
         parts_complete[generator_stripe] > 0 & request_credits[generator_stripe] > 0 &
         merge_count < MERGE_PARTS;
end;

function WaitingForPulse(): boolean;
begin
  return generator_phase != GEN_IDLE & !lists[generator_list].started & !lists[generator_list].dropped;
end;

function AllIdle(): boolean;
begin
  return parser_phase = PARSE_HUNT & generator_phase = GEN_IDLE & merge_count = 0 &
         (forall l: list_t do lists[l].state = LIST_FREE end) &
         (forall s: stripe_t do
            stripes[s].queued = 0 & stripes[s].pending = 0
          end);
end;

------------------------------------------------------------------------
-- parser and dispatcher

ruleset count: 1..MAX_LINES; first: shape_t; second: shape_t; third: shape_t do
  rule "frame header"
    parser_phase = PARSE_HUNT & lists[parser_next].state = LIST_FREE &
    (count >= 2 | second = 0) & (count >= 3 | third = 0)
  ==>
  begin
    alias l: lists[parser_next] do
      l.state := LIST_WAITING;
      l.count := count;
      l.shape[0] := first;
      l.shape[1] := second;
      l.shape[2] := third;
      l.received := 0;
      l.dropped := false;
      l.started := false;
    end;
    parser_list := parser_next;
    parser_next := OtherList(parser_next);
    parser_phase := PARSE_PIXELS;
    parser_line := 0;
    parser_count := count;
    ParserStartLine();
  end;
end;

rule "dispatch pixel word"
  CanDispatchWord()
==>
var
  entry: entry_r;
  next: stripe_or_end_t;
begin
  if !parser_placed then
    ParserPlaceLine();
  end;
  entry.skip := false;
  entry.last := parser_word = Width(parser_shape, parser_stripe) - 1;
  entry.band := parser_band;
  entry.address := parser_fill[parser_stripe] - Width(parser_shape, parser_stripe) + parser_word;
  entry.line := parser_line;
  entry.offset := parser_word;
  entry.dead := false;
  PushEntry(parser_stripe, entry);

  -- advance to the next word, part or line
  if !entry.last then
    parser_word := parser_word + 1;
  else
    next := NextStripe(parser_shape, parser_stripe + 1);
    if next < STRIPES then
      parser_stripe := next;
      parser_word := 0;
    else
      lists[parser_list].received := lists[parser_list].received + 1;
      if parser_line + 1 < parser_count then
        parser_line := parser_line + 1;
        ParserStartLine();
      else
        ParserIdle();
      end;
    end;
  end;
end;

-- a lost or bad block inside the frame
rule "drop frame"
  parser_phase = PARSE_PIXELS
==>
begin
  lists[parser_list].dropped := true;
  for s: stripe_t do
    lists[parser_list].cut_parts[s] := Width(parser_shape, s) > 0 &
      (s < parser_stripe | (s = parser_stripe & parser_word > 0));
  end;
  lists[parser_list].cut_open := parser_word > 0;
  if parser_word > 0 then
    parser_phase := PARSE_CLOSE;
  else
    ParserIdle();
  end;
end;

-- close the part cut open by the drop
rule "dispatch skip"
  CanDispatchSkip()
==>
var
  entry: entry_r;
begin
  undefine entry;
  entry.skip := true;
  entry.last := true;
  entry.band := parser_band;
  entry.line := parser_line;
  PushEntry(parser_stripe, entry);
  ParserIdle();
end;

------------------------------------------------------------------------
-- stripes

ruleset s: stripe_t do

  rule "retire write"
    CanRetire(s)
  ==>
  var
    entry: entry_r;
  begin
    entry := stripes[s].queue[0];
    if !entry.skip then
      if entry.band - stripes[s].read_band < 0 | entry.band - stripes[s].read_band > 1 then
        error "write taken outside its read band and the next";
      end;
      alias word: stripes[s].store[Half(entry.band)][entry.address] do
        if word.full then
          error "write lands on a word that is not yet read";
        end;
        if !entry.dead then
          word.full := true;
          word.line := entry.line;
          word.offset := entry.offset;
        end;
      end;
    end;
    PopEntry(s);
    if entry.last then
      parts_complete[s] := parts_complete[s] + 1;
    end;
  end;

  rule "read word"
    CanRead(s)
  ==>
  var
    request: request_r;
  begin
    request := stripes[s].requests[0];
    alias word: stripes[s].store[Half(stripes[s].read_band)][request.address + stripes[s].read_offset] do
      if !word.full then
        error "read of a word before its write";
      end;
      if word.line != request.line | word.offset != stripes[s].read_offset then
        error "replayed word is not the one written for the line";
      end;
      if word.line != merge_parts[0].line then
        error "pixel word out of request order";
      end;
      ClearWord(word);
    end;
    if stripes[s].read_offset + 1 < request.words then
      stripes[s].read_offset := stripes[s].read_offset + 1;
    else
      stripes[s].read_offset := 0;
      PopRequest(s);
      PopMergePart();
    end;
  end;

  rule "carry out seam"
    CanCarryOutSeam(s)
  ==>
  begin
    for a: address_t do
      if stripes[s].store[Half(stripes[s].read_band)][a].full then
        error "seam leaves a word of the old band unread";
      end;
    end;
    stripes[s].read_band := stripes[s].read_band + 1;
    PopRequest(s);
  end;

end;

------------------------------------------------------------------------
-- timing generator

rule "hand over list"
  CanHandOver()
==>
begin
  lists[generator_next].state := LIST_WALKING;
  generator_list := generator_next;
  generator_next := OtherList(generator_next);
  generator_line := 0;
  generator_phase := GEN_LINE;
end;

-- tearing pulse, or a window still open at hand-over
rule "start frame"
  WaitingForPulse()
==>
begin
  lists[generator_list].started := true;
end;

rule "start line"
  CanStartLine()
==>
var
  shape: shape_t;
begin
  if generator_line >= LinesToWalk(generator_list) then
    ClearList(generator_list);
    GeneratorIdle();
  else
    shape := lists[generator_list].shape[generator_line];
    if OpensBand(shape, generator_line, generator_fill, generator_band_used) then
      GeneratorOpenBand();
      generator_phase := GEN_SEAM;
      generator_stripe := 0;
    else
      GeneratorStepTo(0);
    end;
  end;
end;

rule "send seam"
  CanSendSeam()
==>
var
  request: request_r;
begin
  if parts_complete[generator_stripe] < 0 then
    error "seam sent before the stripe's parts of the old band are complete";
  end;
  undefine request;
  request.seam := true;
  PushRequest(generator_stripe, request);
  if generator_stripe < STRIPES - 1 then
    generator_stripe := generator_stripe + 1;
  else
    GeneratorStepTo(0);
  end;
end;

rule "request part"
  CanRequest()
==>
var
  request: request_r;
begin
  request.seam := false;
  request.address := generator_fill[generator_stripe];
  request.words := Width(lists[generator_list].shape[generator_line], generator_stripe);
  request.line := generator_line;
  PushRequest(generator_stripe, request);
  parts_complete[generator_stripe] := parts_complete[generator_stripe] - 1;

  alias part: merge_parts[merge_count] do
    part.stripe := generator_stripe;
    part.line := generator_line;
    part.words := request.words;
  end;
  merge_count := merge_count + 1;

  GeneratorStepTo(generator_stripe + 1);
end;

rule "free part"
  CanFree()
==>
begin
  ForgetPart(generator_stripe, generator_line);
  parts_complete[generator_stripe] := parts_complete[generator_stripe] - 1;
  GeneratorStepTo(generator_stripe + 1);
end;

rule "pass unsent part"
  CanPassUnsent()
==>
begin
  GeneratorStepTo(generator_stripe + 1);
end;

------------------------------------------------------------------------

ruleset first_list: list_t do
  startstate "core reset"
  begin
    for l: list_t do
      undefine lists[l];
      ClearList(l);
    end;
    walk_half := 0;
    for s: stripe_t do
      undefine stripes[s];
      stripes[s].queued := 0;
      stripes[s].read_band := 0;
      stripes[s].pending := 0;
      stripes[s].read_offset := 0;
      for h: half_t do
        for a: address_t do
          ClearWord(stripes[s].store[h][a]);
        end;
      end;
      parser_fill[s] := 0;
      generator_fill[s] := 0;
      write_credits[s] := QUEUE_ENTRIES;
      request_credits[s] := REQUEST_CREDITS;
      parts_complete[s] := 0;
    end;
    parser_next := first_list;
    parser_band := 0;
    parser_band_used := false;
    ParserIdle();
    generator_next := first_list;
    generator_band_used := false;
    GeneratorIdle();
    undefine merge_parts;
    merge_count := 0;
  end;
end;

------------------------------------------------------------------------
-- properties

invariant "queued write between its read band and three bands ahead"
  forall s: stripe_t do
    forall i: 0..QUEUE_ENTRIES-1 do
      i >= stripes[s].queued |
      (stripes[s].queue[i].band - stripes[s].read_band >= 0 &
       stripes[s].queue[i].band - stripes[s].read_band <= 3)
    end
  end;

-- Every rule but the frame header and the drop is internal, so a state in which
-- none of them can fire, short of waiting for a pulse or being idle, is a
-- deadlock that no new frame can clear.
invariant "some unit can move"
  AllIdle() | WaitingForPulse() |
  CanDispatchWord() | CanDispatchSkip() | CanHandOver() | CanStartLine() |
  CanSendSeam() | CanRequest() | CanFree() | CanPassUnsent() |
  (exists s: stripe_t do CanRetire(s) | CanRead(s) | CanCarryOutSeam(s) end);

-- cases that must be reached
cover "narrow line packed after a wide one"
  parser_fill[0] = 4 & parser_fill[1] = 2;

cover "band opened inside a frame"
  generator_phase = GEN_SEAM & generator_line > 0;

cover "seam carried out while the other stripe still reads the old band"
  stripes[0].read_band = 0 & stripes[1].read_band = -1 &
  stripes[1].pending > 0 & !stripes[1].requests[0].seam;

cover "frame dropped between the parts of a line"
  exists l: list_t do
    lists[l].state != LIST_FREE & lists[l].dropped &
    lists[l].cut_parts[0] & !lists[l].cut_parts[1] & lists[l].shape[lists[l].received] = 0
  end;

cover "part cut open by a drop"
  parser_phase = PARSE_CLOSE;

cover "write held by the band hold"
  exists s: stripe_t do
    stripes[s].queued > 0 & stripes[s].queue[0].band - stripes[s].read_band = 2
  end;
