# Leave the data input of the write response register undriven, so that bvalid stays unknown
/s_axil_bvalid\$_DFFE_PP_  (/,/;/s/\.D([^)]*)/.D(xcheck_undriven)/
