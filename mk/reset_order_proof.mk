# ============================================================================
# reset_order_proof.mk  Register crossing proof with resets in any order
# ============================================================================

RESET_ORDER_DIR := $(BUILD)/formal/reset_order
RESET_ORDER_SBY := tests/formal/reset_order/reset_order.sby

.PHONY: proof-reset-order proof-reset-order-unpatched proof-reset-order-metastable

# k-induction on the release 1.2 partition, then the traces that reach a
# register write and an acknowledge without an error
proof-reset-order: eco-rtl $(BUILD)/infra/kit/fakeram_256x128.v
	@mkdir -p $(RESET_ORDER_DIR)
	sby -f -d $(RESET_ORDER_DIR)/patched $(RESET_ORDER_SBY) patched
	sby -f -d $(RESET_ORDER_DIR)/cover $(RESET_ORDER_SBY) cover

# The release 1.1 partition must fail, on an access that the register port
# never sent
proof-reset-order-unpatched: eco-rtl $(BUILD)/infra/kit/fakeram_256x128.v
	@mkdir -p $(RESET_ORDER_DIR)
	sby -f -d $(RESET_ORDER_DIR)/unpatched $(RESET_ORDER_SBY) unpatched
	grep -E 'failed assertion reset_order_check\.access_sent ' $(RESET_ORDER_DIR)/unpatched/logfile.txt

# With synchronizers that may take a changed input one edge late, the
# release 1.2 partition must fail on an access that is not the last request
# sent
proof-reset-order-metastable: eco-rtl $(BUILD)/infra/kit/fakeram_256x128.v
	@mkdir -p $(RESET_ORDER_DIR)
	sby -f -d $(RESET_ORDER_DIR)/metastable $(RESET_ORDER_SBY) metastable
	grep -E 'failed assertion reset_order_check\.access_(sent|same_write|same_word|same_wdata) ' $(RESET_ORDER_DIR)/metastable/logfile.txt
