// Cloquet-MQE parameter catalogue

// sizing parameter, accepted range 2 to 8
localparam integer BLOCKS_IN_FLIGHT = 8;

// ingest beats
localparam integer BEAT_BITS = 128;
localparam integer SESSION_BITS = 8;
localparam integer SESSIONS = 1 << SESSION_BITS;
localparam integer SEQUENCE_BITS = 32;
localparam integer MAX_ENTRIES = 32;
localparam integer COUNT_BITS = 6;
localparam integer ENTRY_INDEX_BITS = $clog2(MAX_ENTRIES);

// header beat fields
localparam integer HDR_SESSION_LSB = 0;
localparam integer HDR_SEQUENCE_LSB = HDR_SESSION_LSB + SESSION_BITS;
localparam integer HDR_COUNT_LSB = HDR_SEQUENCE_LSB + SEQUENCE_BITS;

// series numbers and classes
localparam integer SERIES_NUMBER_BITS = 64;
localparam integer SLICES = 4;
localparam integer SLICE_SELECT_BITS = $clog2(SLICES);
localparam integer LOCAL_SERIES_BITS = 9;
localparam integer SERIES_PER_SLICE = 1 << LOCAL_SERIES_BITS;
localparam integer SERIES_INDEX_BITS = SLICE_SELECT_BITS + LOCAL_SERIES_BITS;
localparam integer CLASS_BITS = 11;
localparam integer CLASSES = 1 << CLASS_BITS;
localparam integer CLASS_LSB = SERIES_INDEX_BITS;

// prices, quantities and notional
localparam integer PRICE_BITS = 20;
localparam integer QUANTITY_BITS = 12;
localparam integer SIDE_BITS = PRICE_BITS + QUANTITY_BITS;
localparam integer QUOTE_BITS = 2 * SIDE_BITS;
localparam integer PRODUCT_BITS = PRICE_BITS + QUANTITY_BITS;
localparam integer MULTIPLIER_BITS = 16;
localparam integer NOTIONAL_BITS = PRODUCT_BITS + MULTIPLIER_BITS;
localparam integer BAND_BITS = 19;
localparam integer TICK_CODE_BITS = 4;

// entry beat fields, after the series number
localparam integer ENT_BID_PRICE_LSB = SERIES_NUMBER_BITS;
localparam integer ENT_BID_QUANTITY_LSB = ENT_BID_PRICE_LSB + PRICE_BITS;
localparam integer ENT_ASK_PRICE_LSB = ENT_BID_QUANTITY_LSB + QUANTITY_BITS;
localparam integer ENT_ASK_QUANTITY_LSB = ENT_ASK_PRICE_LSB + PRICE_BITS;

// maker slots and quote store
localparam integer MAKER_SLOTS = 4;
localparam integer SLOT_BITS = $clog2(MAKER_SLOTS);
localparam integer QUOTE_WORD_BITS = 2 * QUOTE_BITS;
localparam integer QUOTE_WORDS = SERIES_PER_SLICE / 2;
localparam integer QUOTE_ADDR_BITS = $clog2(QUOTE_WORDS);

// series definitions, two macros split on local series bit 8
localparam integer DEF_WORD_BITS = 64;
localparam integer DEF_MACROS = 2;
localparam integer DEF_WORDS = SERIES_PER_SLICE / DEF_MACROS;
localparam integer DEF_ADDR_BITS = $clog2(DEF_WORDS);
localparam integer DEF_VALID_LSB = 0;
localparam integer DEF_CLASS_LSB = 1;
localparam integer DEF_TICK_LSB = DEF_CLASS_LSB + CLASS_BITS;
localparam integer DEF_MAX_QUANTITY_LSB = DEF_TICK_LSB + TICK_CODE_BITS;
localparam integer DEF_MULTIPLIER_LSB = DEF_MAX_QUANTITY_LSB + QUANTITY_BITS;

// session tables
localparam integer SESSION_WORD_BITS = 64;
localparam integer LIM_ENABLE_LSB = 0;
localparam integer LIM_SLOT_LSB = 1;
localparam integer LIM_MAX_QUANTITY_LSB = LIM_SLOT_LSB + SLOT_BITS;
localparam integer LIM_MAX_NOTIONAL_LSB = LIM_MAX_QUANTITY_LSB + QUANTITY_BITS;
localparam integer STATE_SEQUENCE_LSB = 0;
localparam integer STATE_ACCEPTED_LSB = SEQUENCE_BITS;
localparam integer STATE_REJECTED_LSB = STATE_ACCEPTED_LSB + 16;
localparam integer BLOCK_COUNTER_BITS = 16;

// class table
localparam integer CLASS_WORD_BITS = PRICE_BITS + BAND_BITS;
localparam integer CLASS_REFERENCE_LSB = 0;
localparam integer CLASS_BAND_LSB = PRICE_BITS;

// macro counts
localparam integer TOP_MACROS = 3;
localparam integer SLICE_MACROS = DEF_MACROS + MAKER_SLOTS;
localparam integer ENGINE_MACROS = TOP_MACROS + SLICES * SLICE_MACROS;

// status codes of one entry
localparam integer STATUS_BITS = 4;
localparam [3:0] ST_NONE = 4'd0;
localparam [3:0] ST_ACCEPTED = 4'd1;
localparam [3:0] ST_ABSENT = 4'd2;
localparam [3:0] ST_LENGTH = 4'd3;
localparam [3:0] ST_BLOCK = 4'd4;
localparam [3:0] ST_SERIES = 4'd5;
localparam [3:0] ST_BAND = 4'd6;
localparam [3:0] ST_TICK = 4'd7;
localparam [3:0] ST_CROSSED = 4'd8;
localparam [3:0] ST_QUANTITY = 4'd9;
localparam [3:0] ST_NOTIONAL = 4'd10;

// block status codes
localparam [3:0] BS_ACCEPTED = 4'd0;
localparam [3:0] BS_DISABLED = 4'd1;
localparam [3:0] BS_UNARMED = 4'd2;
localparam [3:0] BS_GAP = 4'd3;
localparam [3:0] BS_REPLAY = 4'd4;
localparam [3:0] BS_BAD_COUNT = 4'd5;
localparam [3:0] BS_HEADER_ONLY = 4'd6;
localparam [3:0] BS_SHORT = 4'd7;
localparam [3:0] BS_LONG = 4'd8;

// acknowledgement and replacement
localparam integer ACK_BITS = MAX_ENTRIES * STATUS_BITS;
localparam integer ACK_TAG_BITS = SESSION_BITS + SEQUENCE_BITS + STATUS_BITS;
localparam integer REP_BITS = QUOTE_WORD_BITS;
localparam integer REP_TAG_BITS = SERIES_INDEX_BITS + SLOT_BITS + 3;

// tracker and entry tags
localparam integer TRACKER_INDEX_BITS = (BLOCKS_IN_FLIGHT > 2) ? $clog2(BLOCKS_IN_FLIGHT) : 1;
localparam integer ENTRY_TAG_BITS = TRACKER_INDEX_BITS + ENTRY_INDEX_BITS;

// slice flow control
localparam integer SLICE_QUEUE_DEPTH = 4;
localparam integer CREDIT_BITS = $clog2(SLICE_QUEUE_DEPTH + 1);
localparam integer REP_BUFFER_DEPTH = 4;

// configuration ring
localparam integer RING_BITS = 8;
localparam integer RING_FRAME_BYTES = 13;
localparam integer RING_NODE_DELAY = 16;
localparam integer RING_ACCESS_MAX_CYCLES = 16;
localparam integer RING_ADDR_BITS = 16;
localparam integer RING_DATA_BITS = 64;
localparam [1:0] TOP_TABLE_LIMITS = 2'd0;
localparam [1:0] TOP_TABLE_STATE = 2'd1;
localparam [1:0] TOP_TABLE_CLASS = 2'd2;
localparam [1:0] SLICE_TABLE_SERIES = 2'd0;
localparam [1:0] SLICE_TABLE_QUOTE = 2'd1;

// reset minimum lengths in cycles of their own clock
localparam integer CORE_RESET_MIN_CYCLES = 64;
localparam integer RING_RESET_MIN_CYCLES = 4;

// scan chains
localparam integer CORE_CHAINS_PER_LEVEL = 4;
localparam integer RING_CHAINS_PER_LEVEL = 1;
localparam integer CHAINS_PER_LEVEL = CORE_CHAINS_PER_LEVEL + RING_CHAINS_PER_LEVEL;
localparam integer SCAN_CHAINS = CHAINS_PER_LEVEL * (SLICES + 1);
