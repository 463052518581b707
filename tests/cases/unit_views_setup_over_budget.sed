# raises every setup constraint of the link input d2h_req_credit to 700 ps, past its 350 ps budget
# edits: liberty
# error: link input d2h_req_credit: budget 350 ps and setup 700.0 ps
/^    pin("d2h_req_credit") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/{
    /^ *values(\|^ *"/s/-\?[0-9][0-9.]*/700/g
  }
}
