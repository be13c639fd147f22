# Load rd_data from the syndrome stage on an empty read too, without the clear by syndrome_word
s/^\( *rd_data <= corrected_data\) & {512{syndrome_word}};/\1;/
