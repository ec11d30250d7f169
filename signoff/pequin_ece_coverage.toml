# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "apb_bridge"
text = ["default: core_state <= CORE_IDLE"]
reason = "core_state is reset to CORE_IDLE and only ever loaded with the three named codes, so its fourth code never occurs once rst_n has acted"
