Cloquet-MQE plan
================

Slice ports
-----------

Every slice port lies on the slice's local north edge. Every input goes straight into a slice-side boundary register, and every output comes straight from a register, apart from the AND with the slice's registered reset on ``ent_credit``, ``sts_valid``, ``rep_valid`` and ``ring_tx_valid``. ``ENTRY_TAG_BITS`` is 7 with ``BLOCKS_IN_FLIGHT`` at 4.

======================== ===== ================ ============================================================
port                     dir   bits             use
======================== ===== ================ ============================================================
``core_clk``             in    1                core clock, from the top's trunk
``core_rst_n``           in    1                the top's registered core reset
``ring_clk``             in    1                ring clock
``ring_rst_n``           in    1                the top's registered ring reset
``ent_valid``            in    1                an entry for this slice
``ent_series``           in    11               series index
``ent_class``            in    11               class index from the series number
``ent_quote``            in    64               entry bits [127:64]
``ent_bid_product``      in    32               bid price times bid quantity
``ent_ask_product``      in    32               ask price times ask quantity
``ent_reference``        in    20               class reference price
``ent_band``             in    19               class band width
``ent_slot``             in    2                session's maker slot
``ent_max_quantity``     in    12               session's maximum quantity
``ent_max_notional``     in    48               session's maximum notional
``ent_tag``              in    ENTRY_TAG_BITS   tracker slot and entry position
``ent_credit``           out   1                one pulse for each entry taken from the queue
``sts_valid``            out   1                one pulse for each entry's status
``sts_tag``              out   ENTRY_TAG_BITS   the entry's ``ent_tag``
``sts_code``             out   4                entry status
``rep_data``             out   128              replacement, as on the top's ``repN_data``
``rep_tag``              out   16               as on the top's ``repN_tag``
``rep_valid``            out   1
``rep_ready``            in    1
``ring_rx_data``         in    8                from the previous node
``ring_rx_valid``        in    1
``ring_tx_data``         out   8                to the next node
``ring_tx_valid``        out   1
``scan_en``              in    1
``scan_in``              in    5                chains 0 to 3 core, 4 ring
``scan_out``             out   5
======================== ===== ================ ============================================================
