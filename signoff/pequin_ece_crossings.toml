# Crossings of the top, read by its A0 and B0 sign-off alike.
# CROSSINGS
# Shift mode takes the capture cycles too, where scan_mode bypasses both
# reset synchronizers. This entry comes first there.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test mode: scan_mode bypasses both reset synchronizers, so each reset pin reaches its domain's registers directly (the core's through its reset tree), driven by the tester in step with the test clock; the constraints keep a maximum delay on each"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_sync.d_reg", "u_apb_bridge.acknowledge_sync.d_reg",
        "u_apb_bridge.apb_reset_flag_reg", "u_apb_bridge.core_reset_flag_reg"]
modes = ["func", "shift"]
reason = "the APB bridge's request and acknowledge toggles and each domain's reset level, each taken through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address[*]_reg", "u_apb_bridge.held_write_reg", "u_apb_bridge.held_wdata[*]_reg",
        "u_apb_bridge.held_rdata[*]_reg", "u_apb_bridge.held_error_reg"]
modes = ["func", "shift"]
reason = "held in the source domain from the toggle's change until the other side has answered, and taken on the synchronized toggle"
