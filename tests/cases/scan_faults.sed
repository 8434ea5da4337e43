# chain 5 loses its flops: its output buffer is driven straight from its scan input
s/\(scan_out_buffer_5 (\.A(\)[^)]*)/\1scan_in[5])/
