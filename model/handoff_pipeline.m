-- rxeq_handoff cycle by cycle, with the header register, the frame rank and
-- the replica's port B loads

const
  VERSIONS: 8;
  WINDOW: 7;
  TAPS: 8;
  LAST_WORD: 8;
  PROFILES: 2;
  FLAG_DELAY: 16;
  FRAME_CYCLES: 20;
  READ_START: 1;
  MAX_HEADERS: 2;
  MAX_FRAMES: 2;
  MAX_STALLS: 2;
  MAX_ENTRIES: 1;
  MAX_CONTENT: 13;
  WATCH_LIMIT: 9;

type
  version_t: 0..VERSIONS-1;
  tap_t: 0..TAPS-1;
  word_index_t: 0..LAST_WORD;
  profile_t: 0..PROFILES-1;
  content_t: 0..MAX_CONTENT;
  header_kind_t: enum {NO_HEADER, SAME_VERSION, NEWEST_VERSION};

  word_t: record
    index: word_index_t;
    version: version_t;
    content: content_t;
    last: boolean;
    zero: boolean;
  end;

var
  -- issue pipeline and version store
  newest: version_t;
  newest_content: content_t;
  issued_q: boolean;
  refill_q: boolean;
  newest_profile: profile_t;
  issue_profile: profile_t;
  entry_since_issue: boolean;
  store: array [version_t] of array [tap_t] of content_t;
  write_busy: boolean;
  write_version: version_t;
  write_content: content_t;
  write_tap: tap_t;

  -- header register and frame rank
  header_version: version_t;
  header_profile: profile_t;
  header_content: content_t;
  frame_version: version_t;
  frame_content: content_t;
  since_frame: 0..FRAME_CYCLES;

  -- replica sets
  active_version: version_t;
  active_content: content_t;
  active_stale: boolean;
  pending_stale: boolean;
  loading: boolean;
  read_wait: 0..READ_START;
  read_tap: tap_t;
  pending_valid: boolean;
  pending_content: content_t;
  pending_mixed: boolean;

  -- send buffer and output register
  buffer: content_t;
  buffer_version: version_t;
  holding: content_t;
  hold_loaded: boolean;
  in_flight: boolean;
  next_word: word_index_t;
  cut: boolean;
  queued: boolean;
  out_valid: boolean;
  out: word_t;

  -- far end
  far_count: 0..LAST_WORD+1;
  far_version: version_t;
  far_content: content_t;
  far_good: boolean;
  far_newest_version: version_t;
  far_newest_content: content_t;
  far_applied_version: version_t;
  far_applied_content: content_t;
  far_profile: profile_t;

  -- monitors
  held: boolean;
  held_word: word_t;
  watching: boolean;
  watch_content: content_t;
  watch_age: 0..WATCH_LIMIT;
  watch_cut: boolean;
  watch_ready: boolean;

  -- event bounds
  next_content: content_t;
  headers: 0..MAX_HEADERS;
  frames: 0..MAX_FRAMES;
  stalls: 0..MAX_STALLS;
  entries: 0..MAX_ENTRIES;

function unconfirmed(v: version_t): 0..VERSIONS-1;
begin
  return (newest + VERSIONS - v) % VERSIONS;
end;

function message_of_newest_pending(): boolean;
begin
  return queued | (in_flight & !cut) | issued_q | refill_q;
end;

procedure far_end_receive(w: word_t);
var position: 0..LAST_WORD+1;
begin
  position := far_count;
  if position = 0 then
    far_version := w.version;
    far_content := w.content;
    far_good := w.index = 0 & !w.zero;
  elsif position <= LAST_WORD then
    far_good := far_good & !w.zero & w.index = position & w.content = far_content;
  end;

  if w.last then
    if position = LAST_WORD then
      if !far_good then
        error "far end keeps a corrupt message";
      end;
      far_newest_version := far_version;
      far_newest_content := far_content;
    end;
    far_count := 0;
    undefine far_version;
    undefine far_content;
    undefine far_good;
  elsif position < LAST_WORD + 1 then
    far_count := position + 1;
  end;
end;

-- adapting, versions issued in order from absolute number 0 on, the far end
-- applying number 1 with number 0 still active in the replica

ruleset issued: 1..VERSIONS; received: 1..VERSIONS do
startstate "adapting"
begin
  assume received <= issued;

  for v: version_t do
    for t: tap_t do
      store[v][t] := 0;
    end;
  end;
  for n: 0..VERSIONS do
    if n <= issued then
      for t: tap_t do
        store[n % VERSIONS][t] := n + 1;
      end;
    end;
  end;

  newest := issued % VERSIONS;
  newest_content := issued + 1;
  issued_q := false;
  refill_q := false;
  undefine newest_profile;
  undefine issue_profile;
  entry_since_issue := false;
  write_busy := false;
  undefine write_version;
  undefine write_content;
  undefine write_tap;

  header_version := 1;
  header_profile := 0;
  header_content := 2;
  frame_version := 0;
  frame_content := 1;
  since_frame := FRAME_CYCLES;

  active_version := 0;
  active_content := 1;
  active_stale := issued >= VERSIONS;
  pending_stale := false;
  loading := false;
  undefine read_wait;
  undefine read_tap;
  pending_valid := false;
  undefine pending_content;
  undefine pending_mixed;

  buffer := issued + 1;
  buffer_version := issued % VERSIONS;
  undefine holding;
  hold_loaded := false;
  in_flight := false;
  undefine next_word;
  cut := false;
  queued := false;
  out_valid := false;
  undefine out;

  far_count := 0;
  undefine far_version;
  undefine far_content;
  undefine far_good;
  far_newest_version := received % VERSIONS;
  far_newest_content := received + 1;
  far_applied_version := 1;
  far_applied_content := 2;
  far_profile := 0;

  held := false;
  undefine held_word;
  watching := false;
  undefine watch_content;
  undefine watch_age;
  undefine watch_cut;
  undefine watch_ready;

  next_content := issued + 1;
  headers := 0;
  frames := 0;
  stalls := 0;
  entries := 0;
end;
end;

ruleset header_kind: header_kind_t; profile: profile_t; frame_start: boolean;
        ready: boolean; entry: boolean do
rule "clock"
  (header_kind != NO_HEADER | profile = 0)
  & (header_kind = NO_HEADER | headers < MAX_HEADERS)
  & (!frame_start | (frames < MAX_FRAMES & since_frame = FRAME_CYCLES))
  & (ready | stalls < MAX_STALLS)
  & (!entry | entries < MAX_ENTRIES)
==>
var accepted: boolean;
var header_valid: boolean;
var version: version_t;
var content: content_t;
var profile_change: boolean;
var issue: boolean;
var flag: boolean;
var read_content: content_t;
var refill_content: content_t;
var refill_profile: profile_t;
var next_out_valid: boolean;
var next_out: word_t;
begin
  header_valid := header_kind != NO_HEADER;
  if header_kind = SAME_VERSION then
    version := far_applied_version;
    content := far_applied_content;
  elsif header_kind = NEWEST_VERSION then
    version := far_newest_version;
    content := far_newest_content;
  end;

  -- output port
  if held then
    if !out_valid | out != held_word then
      error "offered word withdrawn or changed";
    end;
  end;
  if watching & out_valid & out.index = 1 & out.content = watch_content then
    if watch_ready & (watch_age > 6 | (!watch_cut & watch_age > 4)) then
      error "first tap word offered late";
    end;
    watching := false;
  end;
  if watching & watch_ready & watch_age = WATCH_LIMIT then
    error "first tap word not offered";
  end;

  accepted := out_valid & ready;
  if accepted then
    far_end_receive(out);
  end;

  -- port B, one tap a cycle from READ_START after the frame's first sample
  if loading then
    if read_wait > 0 then
      read_wait := read_wait - 1;
    else
      if write_busy & write_version = frame_version & write_tap = read_tap then
        error "port A writes the address that port B reads";
      end;
      read_content := store[frame_version][read_tap];
      if read_tap = 0 then
        pending_content := read_content;
        pending_mixed := false;
      elsif read_content != pending_content then
        pending_mixed := true;
      end;
      if read_tap = TAPS - 1 then
        loading := false;
        pending_valid := true;
        undefine read_tap;
        undefine read_wait;
      else
        read_tap := read_tap + 1;
      end;
    end;
  end;

  -- port A
  if write_busy then
    store[write_version][write_tap] := write_content;
    if write_tap = TAPS - 1 then
      write_busy := false;
      undefine write_version;
      undefine write_content;
      undefine write_tap;
    else
      write_tap := write_tap + 1;
    end;
  end;

  -- delayed frame flag
  flag := since_frame = FLAG_DELAY - 1;
  if flag & pending_valid then
    if pending_mixed | pending_content != frame_content then
      error "replica swaps in a set that differs from the far end's";
    end;
    active_version := frame_version;
    active_content := pending_content;
    active_stale := pending_stale;
    pending_stale := false;
    pending_valid := false;
    undefine pending_content;
    undefine pending_mixed;
  end;
  if since_frame < FRAME_CYCLES then
    since_frame := since_frame + 1;
  end;

  -- frame start takes the header register before this cycle's header
  if frame_start then
    frames := frames + 1;
    since_frame := 0;
    frame_version := header_version;
    frame_content := header_content;
    -- a version number issued again after the active set was loaded no
    -- longer names that set, so the frame loads even on an equal number
    if frame_version != active_version | active_stale then
      loading := true;
      pending_stale := false;
      read_wait := READ_START - 1;
      read_tap := 0;
    end;
  end;

  -- h+2: refill the send buffer, start port A
  -- The header register can change after the issue even when that header
  -- issues nothing, so the profile is kept from h + 1. A second issue at
  -- h + 1 has its own profile in the register by now.
  refill_content := buffer;
  if refill_q then
    refill_content := newest_content;
    if issued_q then
      refill_profile := header_profile;
    else
      refill_profile := issue_profile;
      undefine issue_profile;
    end;
    if refill_profile != newest_profile then
      error "set quantized for another profile than its issuing header's";
    end;
    if !issued_q then
      undefine newest_profile;
    end;
    if in_flight & cut & !hold_loaded then
      holding := buffer;
      hold_loaded := true;
    end;
    write_busy := true;
    write_version := newest;
    write_content := newest_content;
    write_tap := 0;
  end;

  -- h+1: cut the message in flight, keep the profile
  if issued_q then
    issue_profile := header_profile;
    if in_flight & !cut then
      cut := true;
      if watching then
        watch_cut := true;
      end;
    end;
    queued := true;
  end;

  -- next word
  next_out_valid := out_valid & !accepted;
  next_out := out;
  if !next_out_valid then
    undefine next_out;
    if in_flight then
      next_out_valid := true;
      next_out.index := next_word;
      if cut then
        if next_word = LAST_WORD then
          next_out.version := buffer_version;
          if hold_loaded then
            next_out.content := holding;
          else
            next_out.content := buffer;
          end;
          next_out.zero := false;
        else
          next_out.version := 0;
          next_out.content := 0;
          next_out.zero := true;
        end;
        next_out.last := true;
        in_flight := false;
        cut := false;
        hold_loaded := false;
        undefine holding;
      else
        next_out.version := buffer_version;
        next_out.content := buffer;
        next_out.zero := false;
        next_out.last := next_word = LAST_WORD;
        if next_word = LAST_WORD then
          in_flight := false;
        end;
      end;
      if in_flight then
        next_word := next_word + 1;
      else
        undefine next_word;
      end;

    -- the version word goes out with the refill, the taps follow from the buffer
    elsif queued & !issued_q & refill_content = newest_content then
      queued := false;
      in_flight := true;
      next_word := 1;
      next_out_valid := true;
      next_out.index := 0;
      next_out.version := newest;
      next_out.content := newest_content;
      next_out.zero := false;
      next_out.last := false;
    end;
  end;
  if refill_q then
    buffer := newest_content;
    buffer_version := newest;
  end;
  refill_q := issued_q;
  issued_q := false;

  -- header and history entry at h
  if entry then
    entries := entries + 1;
    entry_since_issue := true;
  end;
  issue := false;
  if header_valid then
    headers := headers + 1;
    if unconfirmed(version) > unconfirmed(header_version) then
      error "header reports a version outside the window";
    end;
    profile_change := profile != header_profile;
    if profile_change & unconfirmed(version) < WINDOW then
      issue := true;
    end;
    if entry_since_issue & version = newest then
      issue := true;
    end;
    if !issue & version != newest & !message_of_newest_pending() then
      queued := true;
    end;
  elsif entry_since_issue & header_version = newest then
    issue := true;
  end;
  if issue then
    newest := (newest + 1) % VERSIONS;
    if header_valid then
      assert newest != version "new version overwrites the header's version";
    else
      assert newest != header_version "new version overwrites the header's version";
    end;
    next_content := next_content + 1;
    newest_content := next_content;
    if newest = active_version then
      active_stale := true;
    end;
    if newest = frame_version & (loading | pending_valid) then
      pending_stale := true;
    end;
    issued_q := true;
    entry_since_issue := false;
    if header_valid then
      newest_profile := profile;
    else
      newest_profile := header_profile;
    end;
    watching := true;
    watch_content := newest_content;
    watch_age := 0;
    watch_cut := false;
    watch_ready := true;
  end;

  -- header register
  if header_valid then
    header_version := version;
    header_profile := profile;
    header_content := content;
    far_applied_version := header_version;
    far_applied_content := header_content;
    far_profile := profile;
  end;

  -- output register and monitors
  held := out_valid & !ready;
  if held then
    held_word := out;
  else
    undefine held_word;
  end;
  out_valid := next_out_valid;
  out := next_out;
  if !ready then
    stalls := stalls + 1;
  end;
  if watching then
    if !ready then
      watch_ready := false;
    end;
    if watch_age < WATCH_LIMIT then
      watch_age := watch_age + 1;
    end;
  end;
  if !watching then
    undefine watch_content;
    undefine watch_age;
    undefine watch_cut;
    undefine watch_ready;
  end;
end;
end;

invariant "window holds at most seven versions"
  unconfirmed(header_version) <= WINDOW;

invariant "active set matches the far end's frame set"
  active_content = frame_content | frame_version != active_version | loading | pending_valid;

cover "port B loads while port A writes the same version"
  loading & write_busy & write_version = frame_version;

cover "cut closes on the ninth word from the holding register"
  out_valid & out.last & !out.zero & out.index = LAST_WORD & hold_loaded = false
  & out.content != buffer;

cover "refill after a later header changed the profile"
  refill_q & !issued_q & header_profile != issue_profile;

cover "first tap word after a cut"
  watching & watch_cut & out_valid & out.index = 1 & out.content = watch_content;
