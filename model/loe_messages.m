const
  TRANSACTIONS: 2;
  BLOCKS: 3;
  ENTRIES: 4;
  DRAIN_DEPTH: 2;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  MEDIA_DEPTH: 1;
  STORES_PER_TRANSACTION: 3;
  STORES: 5;
  VERSIONS: STORES;
  AWAIT_DEPTH: REQUEST_DEPTH + RESPONSE_DEPTH;

type
  Transaction: scalarset(TRANSACTIONS);
  BlockTag: scalarset(BLOCKS);
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  StoreIndex: 0..STORES_PER_TRANSACTION-1;
  StoreCount: 0..STORES_PER_TRANSACTION;
  Version: 0..VERSIONS;
  RequestIndex: 0..REQUEST_DEPTH-1;
  RequestCount: 0..REQUEST_DEPTH;
  ResponseIndex: 0..RESPONSE_DEPTH-1;
  ResponseCount: 0..RESPONSE_DEPTH;
  MediaIndex: 0..MEDIA_DEPTH-1;
  MediaCount: 0..MEDIA_DEPTH;
  DrainIndex: 0..DRAIN_DEPTH-1;
  DrainCount: 0..DRAIN_DEPTH;
  AwaitIndex: 0..AWAIT_DEPTH-1;
  AwaitCount: 0..AWAIT_DEPTH;

  Kind: enum {Log, Data, Commit};
  CacheStatus: enum {Unused, Waiting, Held, Done};
  Fate: enum {Unaccepted, Accepted, Written};
  Outcome: enum {Hold, Coalesce, Allocate};

  StoreRef: record
    txid: Transaction;
    index: StoreIndex;
  end;

  StoreSet: array [Transaction] of array [StoreIndex] of boolean;
  EntrySet: array [EntryIndex] of boolean;

  -- before: unwritten accepted stores that rules 1 to 3 put ahead of this one
  Store: record
    kind: Kind;
    block: BlockTag;
    version: Version;
    status: CacheStatus;
    fate: Fate;
    before: StoreSet;
  end;

  Copy: record
    tag: BlockTag;
    kind: Kind;
    txid: Transaction;
    data: Version;
    members: StoreSet;
  end;

  WindowEntry: record
    valid: boolean;
    copy: Copy;
    dependencies: EntrySet;
  end;

  Response: record
    txid: Transaction;
    hold: boolean;
  end;

var
  store: array [Transaction] of array [StoreIndex] of Store;
  created: array [Transaction] of StoreCount;
  open: array [Transaction] of boolean;
  cacheLine: array [BlockTag] of Version;
  awaiting: array [AwaitIndex] of StoreRef;
  awaitingCount: AwaitCount;

  request: array [RequestIndex] of StoreRef;
  requestCount: RequestCount;
  response: array [ResponseIndex] of Response;
  responseCount: ResponseCount;

  window: array [EntryIndex] of WindowEntry;
  drain: array [DrainIndex] of Copy;
  drainCount: DrainCount;
  commitPending: array [Transaction] of boolean;
  records: StoreSet;

  mediaQueue: array [MediaIndex] of Copy;
  mediaCount: MediaCount;
  media: array [BlockTag] of Version;
  lastAccepted: array [BlockTag] of Version;
  wrote: boolean;

procedure ClearStores(var set: StoreSet);
begin
  for t: Transaction do
    for k: StoreIndex do
      set[t][k] := false;
    end;
  end;
end;

procedure ClearEntries(var set: EntrySet);
begin
  for i: EntryIndex do
    set[i] := false;
  end;
end;

function FindEntry(b: BlockTag): EntryCount;
begin
  for i: EntryIndex do
    if window[i].valid & window[i].copy.tag = b then
      return i;
    end;
  end;
  return ENTRIES;
end;

function FreeEntry(): EntryCount;
begin
  for i: EntryIndex do
    if !window[i].valid then
      return i;
    end;
  end;
  return ENTRIES;
end;

function InDrain(b: BlockTag): boolean;
begin
  for i: DrainIndex do
    if i < drainCount & drain[i].tag = b then
      return true;
    end;
  end;
  return false;
end;

function Pending(b: BlockTag): boolean;
begin
  return FindEntry(b) != ENTRIES | InDrain(b)
         | exists i: MediaIndex do i < mediaCount & mediaQueue[i].tag = b end;
end;

procedure Reset();
begin
  for t: Transaction do
    for k: StoreIndex do
      undefine store[t][k];
      store[t][k].status := Unused;
      store[t][k].fate := Unaccepted;
    end;
    created[t] := 0;
    open[t] := false;
    commitPending[t] := false;
  end;
  ClearStores(records);
  for b: BlockTag do
    cacheLine[b] := 0;
    media[b] := 0;
    lastAccepted[b] := 0;
  end;
  undefine awaiting;
  awaitingCount := 0;
  undefine request;
  requestCount := 0;
  undefine response;
  responseCount := 0;
  for i: EntryIndex do
    undefine window[i];
    window[i].valid := false;
  end;
  undefine drain;
  drainCount := 0;
  undefine mediaQueue;
  mediaCount := 0;
  wrote := false;
end;

startstate "reset"
begin
  Reset();
end;

-- once no store of a line is outstanding its versions start again from zero
procedure Settle(b: BlockTag);
begin
  for t: Transaction do
    for k: StoreIndex do
      alias s: store[t][k] do
        if k < created[t] & !(s.status = Done & s.fate = Written) & s.block = b then
          return;
        end;
      end;
    end;
  end;
  if Pending(b) then
    return;
  end;
  if media[b] != lastAccepted[b] then
    error "settled line lacks its last accepted data";
  end;
  cacheLine[b] := 0;
  media[b] := 0;
  lastAccepted[b] := 0;
end;

-- a store that is answered and written is no longer needed by any check
procedure Retire(t: Transaction; k: StoreIndex);
var b: BlockTag;
begin
  if store[t][k].status = Done & store[t][k].fate = Written & !isundefined(store[t][k].kind) then
    b := store[t][k].block;
    undefine store[t][k].kind;
    undefine store[t][k].block;
    undefine store[t][k].version;
    undefine store[t][k].before;
    Settle(b);
  end;
end;

-- cache

function Answered(t: Transaction; limit: StoreCount; logsOnly: boolean): boolean;
begin
  for k: StoreIndex do
    if k < limit & store[t][k].status != Done & (!logsOnly | store[t][k].kind = Log) then
      return false;
    end;
  end;
  return true;
end;

-- each open transaction keeps room for its commit
function MaySend(t: Transaction; kind: Kind): boolean;
var used: 0..STORES + TRANSACTIONS + 1;
begin
  if created[t] = STORES_PER_TRANSACTION
     | (kind != Commit & created[t] = STORES_PER_TRANSACTION - 1) then
    return false;
  end;
  used := 1;
  for u: Transaction do
    used := used + created[u];
    if open[u] & u != t then
      used := used + 1;
    end;
  end;
  if kind != Commit then
    used := used + 1;
  end;
  if used > STORES then
    return false;
  end;

  switch kind
  case Log:
    return true;
  case Data:
    return Answered(t, created[t], true);
  case Commit:
    return Answered(t, created[t], false);
  end;
end;

procedure SendRequest(t: Transaction; k: StoreIndex);
begin
  request[requestCount].txid := t;
  request[requestCount].index := k;
  requestCount := requestCount + 1;
  awaiting[awaitingCount].txid := t;
  awaiting[awaitingCount].index := k;
  awaitingCount := awaitingCount + 1;
  store[t][k].status := Waiting;
end;

ruleset t: Transaction; kind: Kind; b: BlockTag do
  rule "cache sends store"
    requestCount < REQUEST_DEPTH & MaySend(t, kind)
  ==>
  var k: StoreIndex;
  begin
    wrote := false;
    k := created[t];
    created[t] := created[t] + 1;
    open[t] := kind != Commit;
    cacheLine[b] := cacheLine[b] + 1;
    store[t][k].kind := kind;
    store[t][k].block := b;
    store[t][k].version := cacheLine[b];
    SendRequest(t, k);
  end;
end;

ruleset t: Transaction; k: StoreIndex do
  rule "cache sends held store again"
    requestCount < REQUEST_DEPTH & store[t][k].status = Held
  ==>
  begin
    wrote := false;
    SendRequest(t, k);
  end;
end;

rule "cache takes response"
  responseCount > 0
==>
var head: StoreRef;
begin
  wrote := false;
  if awaitingCount = 0 then
    error "response with no store outstanding";
  end;
  head := awaiting[0];
  if response[0].txid != head.txid then
    error "response for another transaction";
  end;
  alias s: store[head.txid][head.index] do
    if s.status != Waiting then
      error "second response to one store";
    end;
    if response[0].hold then
      assert s.fate = Unaccepted "hold answered for an accepted store";
      s.status := Held;
    else
      assert s.fate != Unaccepted "accept answered for a store not taken";
      s.status := Done;
    end;
  end;
  Retire(head.txid, head.index);

  for i: AwaitIndex do
    if i < awaitingCount - 1 then
      awaiting[i] := awaiting[i + 1];
    end;
  end;
  awaitingCount := awaitingCount - 1;
  undefine awaiting[awaitingCount];
  for i: ResponseIndex do
    if i < responseCount - 1 then
      response[i] := response[i + 1];
    end;
  end;
  responseCount := responseCount - 1;
  undefine response[responseCount];
end;

-- engine

function Decide(r: StoreRef; closed: boolean): Outcome;
var e: EntryCount;
begin
  alias s: store[r.txid][r.index] do
    if commitPending[r.txid] | InDrain(s.block) then
      return Hold;
    end;
    e := FindEntry(s.block);
    if e = ENTRIES then
      return Allocate;
    end;
    alias w: window[e].copy do
      if w.kind = s.kind & s.kind != Commit & (s.kind = Data | w.txid = r.txid) & !closed then
        return Coalesce;
      end;
    end;
    return Hold;
  end;
end;

procedure AddLogRow(t: Transaction; var row: EntrySet);
begin
  for i: EntryIndex do
    if window[i].valid & window[i].copy.kind = Log & window[i].copy.txid = t then
      row[i] := true;
    end;
  end;
end;

-- the commit walk is taken as done at once: entries granted later drain ahead of the commit
procedure AddRecordRow(t: Transaction; var row: EntrySet);
begin
  for i: EntryIndex do
    if window[i].valid & window[i].copy.kind != Commit then
      for k: StoreIndex do
        if window[i].copy.members[t][k] & records[t][k] then
          row[i] := true;
        end;
      end;
    end;
  end;
  for k: StoreIndex do
    records[t][k] := false;
  end;
end;

procedure Accept(r: StoreRef);
begin
  alias s: store[r.txid][r.index] do
    for k: StoreIndex do
      if store[r.txid][k].fate = Accepted & store[r.txid][k].kind = Commit then
        error "store accepted while its transaction commits";
      end;
    end;

    ClearStores(s.before);
    for t: Transaction do
      for k: StoreIndex do
        alias p: store[t][k] do
          if p.fate = Accepted then
            if p.block = s.block then
              s.before[t][k] := true;
            end;
            if t = r.txid & s.kind = Data & p.kind = Log then
              s.before[t][k] := true;
            end;
            if t = r.txid & s.kind = Commit & p.kind != Commit then
              s.before[t][k] := true;
            end;
          end;
        end;
      end;
    end;

    s.fate := Accepted;
    if s.kind != Commit then
      records[r.txid][r.index] := true;
    end;
    lastAccepted[s.block] := s.version;
  end;
end;

ruleset closed: boolean do
  rule "engine answers store"
    requestCount > 0 & responseCount < RESPONSE_DEPTH
    & (!closed | Decide(request[0], false) = Coalesce)
    & (Decide(request[0], closed) != Allocate | FreeEntry() != ENTRIES)
  ==>
  var r: StoreRef;
  var outcome: Outcome;
  var e: EntryCount;
  begin
    wrote := false;
    r := request[0];
    outcome := Decide(r, closed);
    alias s: store[r.txid][r.index] do
      if s.status != Waiting then
        error "store arrived that the cache did not send";
      end;
      if s.kind = Data & !Answered(r.txid, r.index, true) then
        error "data store ahead of an unaccepted log store";
      end;
      if s.kind = Commit & !Answered(r.txid, r.index, false) then
        error "commit ahead of an unaccepted store";
      end;

      switch outcome
      case Allocate:
        e := FreeEntry();
        alias w: window[e] do
          w.valid := true;
          w.copy.tag := s.block;
          w.copy.kind := s.kind;
          w.copy.txid := r.txid;
          w.copy.data := s.version;
          ClearStores(w.copy.members);
          w.copy.members[r.txid][r.index] := true;
          ClearEntries(w.dependencies);
          if s.kind = Data then
            AddLogRow(r.txid, w.dependencies);
          end;
          if s.kind = Commit then
            AddRecordRow(r.txid, w.dependencies);
            commitPending[r.txid] := true;
          end;
        end;
        Accept(r);
      case Coalesce:
        e := FindEntry(s.block);
        alias w: window[e] do
          w.copy.data := s.version;
          w.copy.members[r.txid][r.index] := true;
          if s.kind = Data then
            AddLogRow(r.txid, w.dependencies);
          end;
        end;
        Accept(r);
      case Hold:
      end;
    end;

    response[responseCount].txid := r.txid;
    response[responseCount].hold := outcome = Hold;
    responseCount := responseCount + 1;
    for i: RequestIndex do
      if i < requestCount - 1 then
        request[i] := request[i + 1];
      end;
    end;
    requestCount := requestCount - 1;
    undefine request[requestCount];
  end;
end;

-- any dependency-free entry may become eligible, so select is a free choice
ruleset e: EntryIndex do
  rule "engine grants entry"
    window[e].valid & drainCount < DRAIN_DEPTH
    & forall i: EntryIndex do !window[e].dependencies[i] end
  ==>
  begin
    wrote := false;
    drain[drainCount] := window[e].copy;
    drainCount := drainCount + 1;
    undefine window[e];
    window[e].valid := false;
    for i: EntryIndex do
      if window[i].valid then
        window[i].dependencies[e] := false;
      end;
    end;
  end;
end;

rule "engine sends media write"
  drainCount > 0 & mediaCount < MEDIA_DEPTH
==>
begin
  wrote := false;
  mediaQueue[mediaCount] := drain[0];
  mediaCount := mediaCount + 1;
  for i: DrainIndex do
    if i < drainCount - 1 then
      drain[i] := drain[i + 1];
    end;
  end;
  drainCount := drainCount - 1;
  undefine drain[drainCount];
end;

-- media

rule "media takes write"
  mediaCount > 0
==>
var c: Copy;
begin
  wrote := true;
  c := mediaQueue[0];
  for i: MediaIndex do
    if i < mediaCount - 1 then
      mediaQueue[i] := mediaQueue[i + 1];
    end;
  end;
  mediaCount := mediaCount - 1;
  undefine mediaQueue[mediaCount];

  for t: Transaction do
    for k: StoreIndex do
      if c.members[t][k] then
        if store[t][k].fate != Accepted then
          error "media write of a store that is not pending";
        end;
        for u: Transaction do
          for j: StoreIndex do
            if store[t][k].before[u][j] & !c.members[u][j] then
              switch store[t][k].kind
              case Data:
                error "data line ahead of its log line (rule 1)";
              case Commit:
                error "commit line ahead of a line of its transaction (rule 2)";
              else
                error "stores to one block out of order (rule 3)";
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  if c.kind = Commit then
    if !commitPending[c.txid] then
      error "commit write with no commit pending";
    end;
    commitPending[c.txid] := false;
  end;
  media[c.tag] := c.data;

  for t: Transaction do
    for k: StoreIndex do
      if c.members[t][k] then
        store[t][k].fate := Written;
        records[t][k] := false;
      end;
      for u: Transaction do
        for j: StoreIndex do
          if c.members[u][j] & store[t][k].fate = Accepted then
            store[t][k].before[u][j] := false;
          end;
        end;
      end;
    end;
  end;
  for t: Transaction do
    for k: StoreIndex do
      if c.members[t][k] then
        Retire(t, k);
      end;
    end;
  end;
  Settle(c.tag);
end;

-- completion

function Quiet(): boolean;
begin
  if requestCount > 0 | responseCount > 0 | drainCount > 0 | mediaCount > 0 then
    return false;
  end;
  for t: Transaction do
    for k: StoreIndex do
      if k < created[t] & (store[t][k].status != Done | store[t][k].fate != Written) then
        return false;
      end;
    end;
  end;
  return forall i: EntryIndex do !window[i].valid end;
end;

rule "start over"
  Quiet() & forall t: Transaction do !open[t] end
==>
begin
  Reset();
end;

invariant "one pending copy of a block"
  forall b: BlockTag do
    (FindEntry(b) = ENTRIES | !InDrain(b))
    & forall i: EntryIndex do
        forall j: EntryIndex do
          i = j | !window[i].valid | !window[j].valid | window[i].copy.tag != window[j].copy.tag
        end
      end
  end;

invariant "media holds the last accepted data of every settled line"
  forall b: BlockTag do
    Pending(b) | media[b] = lastAccepted[b]
  end;

-- a run holds at most STORES media writes, so reaching a write or a quiet state from
-- every state means reaching a quiet state from every state, and the weaker form lets
-- the checker settle most states while it explores
liveness "every store is answered and written"
  wrote | Quiet();

-- situations that the run must reach

cover "store held while its commit is pending"
  requestCount > 0 & commitPending[request[0].txid];

cover "store held on a block in the drain queue"
  requestCount > 0 & InDrain(store[request[0].txid][request[0].index].block);

cover "two transactions share a data block"
  exists i: EntryIndex do
    window[i].valid
    & exists t: Transaction do
        exists u: Transaction do
          t != u
          & (exists k: StoreIndex do window[i].copy.members[t][k] end)
          & (exists k: StoreIndex do window[i].copy.members[u][k] end)
        end
      end
  end;

cover "commit waits for a block that another transaction opened"
  exists i: EntryIndex do
    exists j: EntryIndex do
      window[i].valid & window[i].copy.kind = Commit & window[i].dependencies[j]
      & window[j].copy.txid != window[i].copy.txid
    end
  end;

cover "new copy while the old copy is on its way to media"
  exists i: MediaIndex do
    i < mediaCount & FindEntry(mediaQueue[i].tag) != ENTRIES
  end;

cover "drain queue full"
  drainCount = DRAIN_DEPTH;
