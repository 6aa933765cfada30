# store target of a shootdown follows every store accepted until all are decided
s/^        store_target <= accepted_count + 8'(store_accepted);$/        store_target <= accepted_count + 8'(store_accepted);\n      end\n      if (deciding) begin\n        store_target <= accepted_count + 8'(store_accepted);/
