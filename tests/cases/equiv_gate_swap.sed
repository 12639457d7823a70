# turns the buffer that drives the port rsp_out_valid into an inverter, which has the same pins
/^ BUF[A-Za-z0-9_]* [^ ]* (\.A([^)]*),$/{
N
s/^ BUF[A-Za-z0-9_]*\( [^\n]*\n *\.Y(rsp_out_valid));\)$/ INVx2_ASAP7_75t_R\1/
}
