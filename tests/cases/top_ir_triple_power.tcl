# Each partition at three times its measured power, which the top's grid must not carry within the limit
set channel_mw [expr {$channel_mw * 3}]
