# key_ready under another name in the fast timing view
s/pin("key_ready")/pin("key_rdy")/
