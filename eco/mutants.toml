include = ["signoff/fbd_slice.toml"]
name = "fbd_slice-mode11"

# Mutants go only into the modules that the revision changes. The top, which cannot be kept,
# only passes the midpoint flag on.
[[mutants.keep]]
module = "fbd_behind_read"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_clock_gate"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_field_port"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_field_request"
reason = "unchanged by the mode-11 revision, apart from the mode decode inside it"

[[mutants.keep]]
module = "fbd_message_queue"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_payload_buffer"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_pixel_link"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_recon"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_recon_final"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_residual_port"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_tile_buffer"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_unpack"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_word_release"
reason = "unchanged by the mode-11 revision"

[[mutants.keep]]
module = "fbd_word_window"
reason = "unchanged by the mode-11 revision"
